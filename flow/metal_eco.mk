# A change in metal alone on the final layout. An edit script (METAL_EDIT) writes eco_1_edit.odb and .def and the
# list of changed nets into build/metal; the held-net route, the splice and the final stage follow, then the window
# and slack of start and change at each corner, and the transmit and mask compares against the start.

METAL_BUILD := build/metal
METAL_EDIT ?=
METAL_STAGE = env FLOW_BUILD=$(METAL_BUILD) $(STAGE)
metal_layout_run = env FLOW_BUILD=$(METAL_BUILD) $(layout_run)
METAL_SETTINGS = flow/eco/eco_load.tcl flow/eco/settings.tcl $(BACKEND_SETTINGS)
ECO_TIMING_MODES := func shift

.PHONY: metal-start metal-edit metal-layout metal-timing window-fault transmit-compare transmit-compare-fault \
	masks masks-fault masks-mcon

metal-start: eco
	@mkdir -p $(METAL_BUILD)
	@ln -sfn ../flow/views $(METAL_BUILD)/views
	@ln -sfn ../flow/final.odb $(METAL_BUILD)/start.odb

metal-edit: metal-start
	@test -n "$(METAL_EDIT)" || { echo "metal-edit: no edit script given (METAL_EDIT)"; exit 1; }
	@$(METAL_STAGE) eco_1_edit --out $(METAL_BUILD)/eco_1_edit.odb $(METAL_BUILD)/eco_1_edit.def \
		$(METAL_BUILD)/eco_changed_nets.txt $(METAL_BUILD)/reports/eco_1_edit.txt \
		--in $(METAL_EDIT) $(METAL_SETTINGS) $(CONSTRAINTS) $(B)/final.odb $(B)/scan_chains.txt \
		-- env ECO_START=start $(metal_layout_run) $(METAL_EDIT)

metal-layout: metal-edit
	@$(METAL_STAGE) eco_2_route --out $(METAL_BUILD)/eco_2_route.def $(METAL_BUILD)/reports/eco_2_route.txt \
		--in flow/eco/route.tcl $(METAL_SETTINGS) $(CONSTRAINTS) $(METAL_BUILD)/eco_1_edit.odb \
		$(METAL_BUILD)/eco_changed_nets.txt \
		-- $(metal_layout_run) flow/eco/route.tcl
	@cat $(METAL_BUILD)/reports/eco_2_route.txt
	@$(METAL_STAGE) eco_3_splice --out $(METAL_BUILD)/eco_3_splice.def \
		--in flow/eco/splice.py $(METAL_BUILD)/eco_1_edit.def $(METAL_BUILD)/eco_2_route.def \
		$(METAL_BUILD)/eco_changed_nets.txt \
		-- python3 flow/eco/splice.py --edited $(METAL_BUILD)/eco_1_edit.def --routed $(METAL_BUILD)/eco_2_route.def \
		--changed $(METAL_BUILD)/eco_changed_nets.txt --out $(METAL_BUILD)/eco_3_splice.def
	@$(METAL_STAGE) eco_final --out $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v \
		$(METAL_BUILD)/final.pg.v $(METAL_BUILD)/scan_chains.txt $(METAL_BUILD)/reports/eco_final.txt \
		--in flow/eco/final.tcl $(METAL_SETTINGS) $(METAL_BUILD)/eco_3_splice.def $(B)/scan_chains.txt \
		-- $(metal_layout_run) flow/eco/final.tcl
	@cat $(METAL_BUILD)/reports/eco_final.txt

# window and slack on the router's extraction with the vias' resistance, one corner a session
define metal_window
	$(foreach corner,$(2),@$(METAL_STAGE) $(1)_window_$(corner) \
		--out $(METAL_BUILD)/$(1)_window_$(corner).tcl $(METAL_BUILD)/$(1)_$(corner).spef \
		--in flow/eco/window.tcl $(METAL_SETTINGS) $(CONSTRAINTS) $(METAL_BUILD)/$(1).odb \
		-- env WINDOW_LAYOUT=$(1) WINDOW_CORNER=$(corner) $(metal_layout_run) flow/eco/window.tcl
	)
endef
define metal_slack
	$(foreach corner,$(WINDOW_CORNERS),$(foreach mode,$(ECO_TIMING_MODES),@$(METAL_STAGE) $(1)_timing_$(mode)_$(corner) \
		--out $(METAL_BUILD)/reports/$(1)_timing_$(mode)_$(corner).txt \
		--in flow/eco/timing.tcl $(METAL_SETTINGS) $(CONSTRAINTS) $(METAL_BUILD)/$(1).odb $(METAL_BUILD)/$(1)_$(corner).spef \
		-- env TIMING_LAYOUT=$(1) TIMING_MODE=$(mode) TIMING_CORNER=$(corner) $(metal_layout_run) flow/eco/timing.tcl
	))
endef
metal-timing: metal-layout
	$(call metal_window,start,$(WINDOW_CORNERS))
	$(call metal_slack,start)
	$(call metal_window,final,$(WINDOW_CORNERS))
	$(call metal_slack,final)
	@cat $(METAL_BUILD)/reports/final_timing_*.txt
	@python3 flow/eco/window_compare.py --build $(METAL_BUILD) --start start --eco final --corners $(WINDOW_CORNERS) \
		--out $(METAL_BUILD)/reports/window_compare.txt | tail -1

# The window compare must fail on a copy of the start's window whose side A lanes rise 0.0051 ns later at ss,
# which the report's rounded checks do not show.
WINDOW_FAULTS = $(METAL_BUILD)/window_faults
window-fault: metal-start
	$(call metal_window,start,ss)
	@mkdir -p $(WINDOW_FAULTS)/reports
	cp $(METAL_BUILD)/reports/start_window_ss.txt $(WINDOW_FAULTS)/reports/
	cp $(METAL_BUILD)/reports/start_window_ss.txt $(WINDOW_FAULTS)/reports/late_window_ss.txt
	cp $(METAL_BUILD)/start_window_ss.tcl $(WINDOW_FAULTS)/
	awk '$$5 == "a" {split($$0, part, "{{"); split(part[2], value, " "); \
		$$0 = part[1] "{{" value[1] " " sprintf("%.6f", value[2] + 0.0051) " " value[3] " " value[4] " " value[5] " " value[6] " " value[7] " " value[8]} {print}' \
		$(METAL_BUILD)/start_window_ss.tcl > $(WINDOW_FAULTS)/late_window_ss.tcl
	python3 flow/eco/window_compare.py --build $(WINDOW_FAULTS) --start start --eco start --corners ss \
		--out $(WINDOW_FAULTS)/same.txt | tail -1
	! python3 flow/eco/window_compare.py --build $(WINDOW_FAULTS) --start start --eco late --corners ss \
		--out $(WINDOW_FAULTS)/window_compare.txt > /dev/null
	grep -E '^ss side a setup after rise .* change -0.005100 FAIL$$' $(WINDOW_FAULTS)/window_compare.txt

# transmit structures of a changed layout against the start
COMPARE_RUN = python3 flow/compare_transmit.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)
COMPARE_START ?= $(B)/final.def
COMPARE_ECO ?= $(METAL_BUILD)/final.def
COMPARE_FAULTS = $(METAL_BUILD)/compare_faults

transmit-compare: memory-views
	@mkdir -p $(METAL_BUILD)/reports
	$(COMPARE_RUN) --start $(COMPARE_START) --eco $(COMPARE_ECO) --out $(METAL_BUILD)/reports/compare_transmit.txt

# The compare must pass on the final layout against itself and fail on copies with one segment of side A's
# forwarded clock run moved by a met3 track, one pin inverter of another size, one output cell moved by a site,
# one more pin on a select net, and one wiring line that cannot be read, each for its own difference.
transmit-compare-fault: memory-views $(LAYOUT_READY)
	@mkdir -p $(COMPARE_FAULTS)
	$(COMPARE_RUN) --start $(B)/final.def --eco $(B)/final.def --out $(COMPARE_FAULTS)/same.txt
	awk '/^    - tx_clk90_a_run_net / {run = 1} run && !moved && /^      NEW met3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ \
		{$$5 += 680; moved = 1; $$0 = "      " $$0} run && / ;$$/ {run = 0} {print} END {exit !moved}' \
		$(B)/final.def > $(COMPARE_FAULTS)/run_moved.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/run_moved.def --out $(COMPARE_FAULTS)/run_moved.txt
	grep -E '^net tx_clk90_a_run_net: ROUTED segment met3 .* only in the ECO' $(COMPARE_FAULTS)/run_moved.txt
	sed 's/^\(    - u_tx_phy_b\.g_out\\\[3\\\]\.u_out\.pin_inverter sky130_fd_sc_hd__\)clkinv_4 /\1clkinv_8 /' \
		$(B)/final.def > $(COMPARE_FAULTS)/pin_inverter.def
	! cmp -s $(B)/final.def $(COMPARE_FAULTS)/pin_inverter.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/pin_inverter.def --out $(COMPARE_FAULTS)/pin_inverter.txt
	grep -F 'instance u_tx_phy_b.g_out[3].u_out.pin_inverter: master sky130_fd_sc_hd__clkinv_4 in the start, sky130_fd_sc_hd__clkinv_8 in the ECO' \
		$(COMPARE_FAULTS)/pin_inverter.txt
	awk '$$2 == "u_tx_phy_a.g_out\\[5\\].u_out.out_gate" && $$6 == "(" {$$7 += 460; $$0 = "    " $$0; moved = 1} \
		{print} END {exit !moved}' $(B)/final.def > $(COMPARE_FAULTS)/cell_moved.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/cell_moved.def --out $(COMPARE_FAULTS)/cell_moved.txt
	grep -F 'instance u_tx_phy_a.g_out[5].u_out.out_gate: location' $(COMPARE_FAULTS)/cell_moved.txt
	sed 's/^\(    - tx_clk_b_select_net ( tx_clk_b_select_buffer Y )\)/\1 ( tx_clk_b_complement_lead A )/' \
		$(B)/final.def > $(COMPARE_FAULTS)/select_pin.def
	! cmp -s $(B)/final.def $(COMPARE_FAULTS)/select_pin.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/select_pin.def --out $(COMPARE_FAULTS)/select_pin.txt
	grep -F 'net tx_clk_b_select_net: connection ( tx_clk_b_complement_lead A ) only in the ECO' \
		$(COMPARE_FAULTS)/select_pin.txt
	sed '0,/^      NEW met2 ( /s//      NEW met2 (( /' $(B)/final.def > $(COMPARE_FAULTS)/unreadable.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/unreadable.def --out $(COMPARE_FAULTS)/unreadable.txt \
		> $(COMPARE_FAULTS)/unreadable.log 2>&1
	grep 'FAIL transmit branch compare: .*unreadable.def:[0-9]*: cannot parse' $(COMPARE_FAULTS)/unreadable.log
	rm -f $(COMPARE_FAULTS)/*.def

# mask compare of a changed layout's GDS against the start's
MASKS_START_GDS ?= $(B)/final.gds
MASKS_ECO_GDS ?= $(METAL_BUILD)/final.gds
MASKS_BUILD ?= $(METAL_BUILD)/masks
MASKS_FAULTS = $(MASKS_BUILD)/faults
MASKS_RUN = $(PYTHON_EXE) flow/compare_masks.py --top frombork_htt --threads 8
DAMAGE_GDS = $(PYTHON_EXE) flow/damage_gds.py --top frombork_htt

masks:
	@mkdir -p $(MASKS_BUILD)
	$(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_ECO_GDS) --out $(MASKS_BUILD)/compare_masks.txt

# The compare must pass on the final GDS against itself and fail on a copy with a 0.17 um li1 square added clear
# of all li1, on one with a poly square, a box on met1.blockage, which the layer table does not hold, and a second
# li1 label with another name on a pin's label, on one with the top cell renamed, and on a missing and a cut-off
# file.
masks-fault: gds
	@mkdir -p $(MASKS_FAULTS)
	$(MASKS_RUN) --start $(B)/final.gds --eco $(B)/final.gds --out $(MASKS_FAULTS)/same.txt > $(MASKS_FAULTS)/same.log 2>&1
	$(DAMAGE_GDS) --gds $(B)/final.gds --li1-square --out $(MASKS_FAULTS)/li1.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/li1.gds --out $(MASKS_FAULTS)/li1.txt \
		> $(MASKS_FAULTS)/li1.log 2>&1
	grep -E '^li1\.drawing +67/20 .* FAIL$$' $(MASKS_FAULTS)/li1.txt
	grep -F 'FAIL li1.drawing 67/20: 1 XOR polygons, 0.0289 um2, 0 texts differ' $(MASKS_FAULTS)/li1.txt
	$(DAMAGE_GDS) --gds $(B)/final.gds --box 66/20 --box 68/10 --label 67/5 --out $(MASKS_FAULTS)/layers.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/layers.gds --out $(MASKS_FAULTS)/layers.txt \
		> $(MASKS_FAULTS)/layers.log 2>&1
	grep -F 'FAIL layer 68/10 in the eco GDS is not in the layer table (1 shapes)' $(MASKS_FAULTS)/layers.txt
	grep -F 'FAIL poly.drawing 66/20: 1 XOR polygons, 0.0289 um2, 0 texts differ' $(MASKS_FAULTS)/layers.txt
	grep -F 'FAIL li1.label 67/5: 0 XOR polygons, 0.0000 um2, 1 texts differ' $(MASKS_FAULTS)/layers.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/layers.txt) -eq 3
	$(DAMAGE_GDS) --gds $(B)/final.gds --rename-top --out $(MASKS_FAULTS)/top_name.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/top_name.gds --out $(MASKS_FAULTS)/top_name.txt \
		> $(MASKS_FAULTS)/top_name.log 2>&1
	grep -F 'top_name.gds has no cell frombork_htt' $(MASKS_FAULTS)/top_name.txt
	rm -f $(MASKS_FAULTS)/missing.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/missing.gds --out $(MASKS_FAULTS)/missing.txt \
		> $(MASKS_FAULTS)/missing.log 2>&1
	grep -F 'missing.gds is missing' $(MASKS_FAULTS)/missing.txt
	head -c 1000000 $(B)/final.gds > $(MASKS_FAULTS)/cut.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/cut.gds --out $(MASKS_FAULTS)/cut.txt \
		> $(MASKS_FAULTS)/cut.log 2>&1
	grep -F 'cut.gds cannot be read: Unexpected end-of-file' $(MASKS_FAULTS)/cut.txt
	rm -f $(MASKS_FAULTS)/*.gds

# The compare must pass on a copy of the final GDS with the router's mcon via on the Y pin of four spare
# inverters, and fail on the same copy with one more mcon that sticks out of a fifth inverter's Y, or that lies
# on the li1 between the two stages of a spare buffer, which is no pin.
masks-mcon: gds
	@mkdir -p $(MASKS_FAULTS)
	$(DAMAGE_GDS) --gds $(B)/final.gds --mcon-vias 4 --out $(MASKS_FAULTS)/mcon.gds
	$(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/mcon.gds --out $(MASKS_FAULTS)/mcon.txt \
		> $(MASKS_FAULTS)/mcon.log 2>&1
	grep -F 'mcon: 4 new, 0 removed' $(MASKS_FAULTS)/mcon.txt
	grep -F 'new mcons on spare cells: 4 of 4' $(MASKS_FAULTS)/mcon.txt
	$(DAMAGE_GDS) --gds $(B)/final.gds --mcon-vias 4 --mcon-outside --out $(MASKS_FAULTS)/mcon_outside.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/mcon_outside.gds \
		--out $(MASKS_FAULTS)/mcon_outside.txt > $(MASKS_FAULTS)/mcon_outside.log 2>&1
	grep -E '^li1\.drawing +67/20 .* PASS$$' $(MASKS_FAULTS)/mcon_outside.txt
	grep -E "^FAIL new mcon at .*: li1 enclosure .* outside the start's li1, on spare_[0-9]+_inv_0 .* Y in part$$" \
		$(MASKS_FAULTS)/mcon_outside.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/mcon_outside.txt) -eq 1
	$(DAMAGE_GDS) --gds $(B)/final.gds --mcon-vias 4 --mcon-internal --out $(MASKS_FAULTS)/mcon_internal.gds
	! $(MASKS_RUN) --start $(B)/final.gds --eco $(MASKS_FAULTS)/mcon_internal.gds \
		--out $(MASKS_FAULTS)/mcon_internal.txt > $(MASKS_FAULTS)/mcon_internal.log 2>&1
	grep -E '^FAIL new mcon at .*: on no cell pin, not inside the li1 of exactly one cell pin$$' \
		$(MASKS_FAULTS)/mcon_internal.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/mcon_internal.txt) -eq 1
	rm -f $(MASKS_FAULTS)/*.gds
