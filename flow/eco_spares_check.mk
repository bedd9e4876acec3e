SPARES_BUILD ?= build/eco/spares
START_DEF ?= build/eco/crc_force/final.def
SPARES_CHECK_RUN = python3 flow/check_spares.py --start $(START_DEF) \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SPARES_REPORTS = $(SPARES_BUILD)/reports/spares
SPARES_FAULTS = $(SPARES_BUILD)/spares_faults

.PHONY: spares-check spares-check-fault

spares-check: memory-views spares-layout
	$(SPARES_CHECK_RUN) --layout $(SPARES_BUILD)/final.def --out $(SPARES_REPORTS)

# The check must fail on copies of the spares layout with one spare input moved onto a live net, one spare
# output joined to a loaded net, group 02 shifted into link_a_region, group 03's register moved to a leaf behind
# a local_port beat gate, group 06's register moved to a leaf that clocks local port registers, one spare cell put under a released met1 wire, one released cell moved by a site,
# and one component line that cannot be read, each for its own fault. The live nets are release 1.3's
# enables of two beat gates.
spares-check-fault: memory-views spares-layout
	@mkdir -p $(SPARES_FAULTS)
	sed -e 's/ ( spare_00_nand2_0 A )//' -e 's/^\(    - _03037_ \)/\1( spare_00_nand2_0 A ) /' \
		$(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/input_live.def
	grep -q '^    - _03037_ ( spare_00_nand2_0 A ) ' $(SPARES_FAULTS)/input_live.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/input_live.def --out $(SPARES_FAULTS)/input_live
	grep -F 'FAIL spare ties: spare_00_nand2_0 A is on _03037_, not on spare_00_low_0 or spare_00_low_1' \
		$(SPARES_FAULTS)/input_live/check.txt
	sed 's/^\(    - _03039_ \)/\1( spare_01_inv_0 Y ) /' $(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/output_load.def
	! cmp -s $(SPARES_BUILD)/final.def $(SPARES_FAULTS)/output_load.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/output_load.def --out $(SPARES_FAULTS)/output_load
	grep -F 'FAIL spare ties: spare_01_inv_0 Y drives net _03039_, which has 2 other pins' \
		$(SPARES_FAULTS)/output_load/check.txt
	awk 'function at() { for (i = 4; i < NF; i++) if ($$i == "(") return i + 1; return 0 } \
		$$1 == "COMPONENTS" { cells = 1 } $$1 == "END" && $$2 == "COMPONENTS" { cells = 0 } \
		NR == FNR { if (cells && $$1 == "-" && $$2 ~ /^spare_02_/ && (i = at())) { \
			if (!n || $$i < x) x = $$i; if (!n || $$(i + 1) < y) y = $$(i + 1); n++ } next } \
		FNR == 1 { dx = int((150000 - x) / 460) * 460; dy = int((60000 - y) / 5440) * 5440 } \
		cells && $$1 == "-" && $$2 ~ /^spare_02_/ && (i = at()) { $$i += dx; $$(i + 1) += dy; $$0 = "    " $$0; moved++ } \
		{ print } END { exit moved != 14 }' \
		$(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/group_link.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/group_link.def --out $(SPARES_FAULTS)/group_link
	grep -E '^FAIL spare places: spare_02_reg at .* is inside link_a_region$$' $(SPARES_FAULTS)/group_link/check.txt
	sed -e 's/ ( spare_03_reg CLK )//' -e 's/^\(    - clknet_leaf_0__00524_ \)/\1( spare_03_reg CLK ) /' \
		$(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/gated_leaf.def
	grep -q '^    - clknet_leaf_0__00524_ ( spare_03_reg CLK ) ' $(SPARES_FAULTS)/gated_leaf.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/gated_leaf.def --out $(SPARES_FAULTS)/gated_leaf
	grep -E '^FAIL spare clocks: spare_03_reg CLK on clknet_leaf_0__00524_: its input chain passes the clock gate .*sdlclkp' \
		$(SPARES_FAULTS)/gated_leaf/check.txt
	sed -e 's/ ( spare_06_reg CLK )//' -e 's/^\(    - clknet_leaf_14_core_clk_tap_middle4_2_net \)/\1( spare_06_reg CLK ) /' \
		$(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/port_leaf.def
	grep -q '^    - clknet_leaf_14_core_clk_tap_middle4_2_net ( spare_06_reg CLK ) ' $(SPARES_FAULTS)/port_leaf.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/port_leaf.def --out $(SPARES_FAULTS)/port_leaf
	grep -E '^FAIL spare clocks: spare_06_reg CLK on clknet_leaf_14_core_clk_tap_middle4_2_net: clocks the local port register ' \
		$(SPARES_FAULTS)/port_leaf/check.txt
	awk 'NR == FNR { if ($$1 == "NEW" && $$2 == "met1" && $$3 == "(" && $$9 == "*" && NF == 10 && $$8 - $$4 >= 20000) \
			{ x = $$4 + 2000; y = $$5 - 1000; nextfile } next } \
		$$1 == "-" && $$2 == "spare_04_inv_0" { for (i = 4; i < NF; i++) if ($$i == "(") break; \
			$$(i + 1) = x; $$(i + 2) = y; $$0 = "    " $$0; moved = 1 } \
		{ print } END { exit !moved || !x }' \
		$(START_DEF) $(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/under_met1.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/under_met1.def --out $(SPARES_FAULTS)/under_met1
	grep -E '^FAIL spare places: spare_04_inv_0 lies under released met1 of net ' $(SPARES_FAULTS)/under_met1/check.txt
	awk '$$1 == "-" && $$2 == "u_clock_reset.u_core_clk_mux.out_nand" && $$6 == "(" { $$7 += 460; $$0 = "    " $$0; moved = 1 } \
		{ print } END { exit !moved }' $(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/released_moved.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/released_moved.def --out $(SPARES_FAULTS)/released_moved
	grep -F 'FAIL released cells: u_clock_reset.u_core_clk_mux.out_nand: location' \
		$(SPARES_FAULTS)/released_moved/check.txt
	sed 's/^\(    - spare_05_mux2 .* ( [0-9]* [0-9]*\) ) /\1 /' $(SPARES_BUILD)/final.def > $(SPARES_FAULTS)/unreadable.def
	! cmp -s $(SPARES_BUILD)/final.def $(SPARES_FAULTS)/unreadable.def
	! $(SPARES_CHECK_RUN) --layout $(SPARES_FAULTS)/unreadable.def --out $(SPARES_FAULTS)/unreadable \
		> $(SPARES_FAULTS)/unreadable.log 2>&1
	grep 'FAIL spare cell check: .*unreadable.def:[0-9]*: cannot parse' $(SPARES_FAULTS)/unreadable.log
	rm -f $(SPARES_FAULTS)/*.def

# The CRC flood layout against release 1.4's, with the edit's list of used spare cells. Its spare list marks
# the used cells with their function and joins release 1.5's hand-off set.
FLOOD_USED = $(FLOOD_BUILD)/flood_used.txt
FLOOD_SPARES_REPORTS = $(FLOOD_BUILD)/reports/spares
FLOOD_SPARES_FAULTS = $(FLOOD_BUILD)/spares_faults
FLOOD_CHECK_RUN = python3 flow/check_spares.py --start $(FLOOD_START_DEF) \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: flood-check flood-check-fault

flood-check: memory-views flood-layout
	$(FLOOD_CHECK_RUN) --used $(FLOOD_USED) --layout $(FLOOD_BUILD)/final.def --out $(FLOOD_SPARES_REPORTS)

# The check must fail on copies of the flood layout with an input of a used cell taken off its net, group 34's
# register moved to group 39's leaf, and an unused spare output joined to a loaded net, and on copies of the
# used list without one used cell and with one unused cell. No used cell has an input left tied, so an unused
# input moved onto a live net cannot be made here, and the check could not tell it from a use.
flood-check-fault: memory-views flood-layout
	@mkdir -p $(FLOOD_SPARES_FAULTS)
	sed 's/ ( spare_34_nand2_1 B )//' $(FLOOD_BUILD)/final.def > $(FLOOD_SPARES_FAULTS)/input_open.def
	! cmp -s $(FLOOD_BUILD)/final.def $(FLOOD_SPARES_FAULTS)/input_open.def
	! $(FLOOD_CHECK_RUN) --used $(FLOOD_USED) --layout $(FLOOD_SPARES_FAULTS)/input_open.def \
		--out $(FLOOD_SPARES_FAULTS)/input_open
	grep -E '^FAIL spare ties: spare_34_nand2_1 B is on no net, neither on spare_34_low_[01] as in the start nor on a driven net other than a spare tie$$' \
		$(FLOOD_SPARES_FAULTS)/input_open/check.txt
	awk -F '\t' '$$1 != "spare_39_nand2_1"' $(FLOOD_USED) > $(FLOOD_SPARES_FAULTS)/unlisted.txt
	! cmp -s $(FLOOD_USED) $(FLOOD_SPARES_FAULTS)/unlisted.txt
	! $(FLOOD_CHECK_RUN) --used $(FLOOD_SPARES_FAULTS)/unlisted.txt --layout $(FLOOD_BUILD)/final.def \
		--out $(FLOOD_SPARES_FAULTS)/unlisted
	grep -E '^FAIL used spares: spare_39_nand2_1 is used \(.*\) and not in the used list$$' \
		$(FLOOD_SPARES_FAULTS)/unlisted/check.txt
	{ cat $(FLOOD_USED); printf 'spare_22_mux2\tmux2_2\trevision spare\n'; } > $(FLOOD_SPARES_FAULTS)/listed_unused.txt
	! $(FLOOD_CHECK_RUN) --used $(FLOOD_SPARES_FAULTS)/listed_unused.txt --layout $(FLOOD_BUILD)/final.def \
		--out $(FLOOD_SPARES_FAULTS)/listed_unused
	grep -F 'FAIL used spares: spare_22_mux2 is in the used list and not used' \
		$(FLOOD_SPARES_FAULTS)/listed_unused/check.txt
	sed -e 's/ ( spare_34_reg CLK )//' -e 's/^\(    - clknet_leaf_5_core_clk_tap_middle3_2_net \)/\1( spare_34_reg CLK ) /' \
		$(FLOOD_BUILD)/final.def > $(FLOOD_SPARES_FAULTS)/register_leaf.def
	grep -q '^    - clknet_leaf_5_core_clk_tap_middle3_2_net ( spare_34_reg CLK ) ' $(FLOOD_SPARES_FAULTS)/register_leaf.def
	! $(FLOOD_CHECK_RUN) --used $(FLOOD_USED) --layout $(FLOOD_SPARES_FAULTS)/register_leaf.def \
		--out $(FLOOD_SPARES_FAULTS)/register_leaf
	grep -F 'FAIL spare clocks: spare_34_reg CLK is on clknet_leaf_5_core_clk_tap_middle3_2_net, not on clknet_leaf_10_core_clk_tap_middle3_1_net, its leaf in the start' \
		$(FLOOD_SPARES_FAULTS)/register_leaf/check.txt
	sed 's/^\(    - _03039_ \)/\1( spare_01_inv_0 Y ) /' $(FLOOD_BUILD)/final.def > $(FLOOD_SPARES_FAULTS)/output_load.def
	! cmp -s $(FLOOD_BUILD)/final.def $(FLOOD_SPARES_FAULTS)/output_load.def
	! $(FLOOD_CHECK_RUN) --used $(FLOOD_USED) --layout $(FLOOD_SPARES_FAULTS)/output_load.def \
		--out $(FLOOD_SPARES_FAULTS)/output_load
	grep -F 'FAIL spare ties: spare_01_inv_0 Y drives net _03039_, which has 2 other pins' \
		$(FLOOD_SPARES_FAULTS)/output_load/check.txt
	rm -f $(FLOOD_SPARES_FAULTS)/*.def
