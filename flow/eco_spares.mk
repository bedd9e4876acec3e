# Spare cells on release 1.3's layout: the ECO's stages from the CRC force ECO's final database, whose
# patched sources stay the design

SPARES_BUILD := build/eco/spares
START_DEF := $(ECO_BUILD)/final.def
SPARES_SIGNOFF_CONFIG := signoff/frombork_htt_spares.toml
SPARES_SETTINGS := flow/eco/spares_settings.tcl
SPARES_STAGE = env FLOW_BUILD=$(SPARES_BUILD) $(STAGE)
spares_layout_run = env FLOW_BUILD=$(SPARES_BUILD) ECO_SETTINGS_EXTRA=$(SPARES_SETTINGS) $(layout_run)
SPARES_INPUTS = flow/eco/eco_load.tcl flow/eco/settings.tcl $(SPARES_SETTINGS) $(BACKEND_SETTINGS)
SPARES_LEF = --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

.PHONY: spares-start spares-leaves spares-plan spares-layout spares-timing spares-compare spares-layout-present spares-gds \
	spares-views spares-reports spares-handoff spares-handoff-readback spares-scan-sim spares-layout-picture \
	spares-plan-picture spares-chain-fault spares-reports-fault spares-leaf-slew-fault

spares-start: eco-layout
	@mkdir -p $(SPARES_BUILD)
	@ln -sfn ../../flow/views $(SPARES_BUILD)/views
	@ln -sfn ../crc_force/final.odb $(SPARES_BUILD)/start.odb

# ungated core_clk leaves of the start, which the spare registers may take
spares-leaves: spares-start
	@$(SPARES_STAGE) spares_leaves --out $(SPARES_BUILD)/spares_leaves.txt \
		--in flow/eco/spares_leaves.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(ECO_BUILD)/final.odb \
		-- env ECO_START=start $(spares_layout_run) flow/eco/spares_leaves.tcl
	@head -1 $(SPARES_BUILD)/spares_leaves.txt

# Group places: 48 groups, each cell of the released layout within about 200 um of one, on free sites of three
# rows within 60 um, clear of the transmit structures by the transmit compare's 10 um, of the memories by
# their 5 um halo and of the receive capture columns by 10 um, each register with the nearest of 40 leaves
# whose driver lies within 300 um and that it reaches clear of the transmit structures. A leaf takes registers
# while its worst clock pin slew at tt in the start plus 0.15 ps for each um of driver-to-register distance of
# its spare registers stays within 0.140 ns: sign-off holds clock pin slew to 0.150 ns at tt, and on an earlier
# plan without this rule stubs of up to 316 um added up to 45 ps (0.143 ps per um) on the router's extraction,
# where sign-off's read 2.7 ps more.
spares-plan: spares-leaves
	@$(SPARES_STAGE) spares_plan --out $(SPARES_BUILD)/spares_plan.tcl $(SPARES_BUILD)/spares_transmit_near.txt \
		$(SPARES_BUILD)/reports/spares_plan.txt \
		--in flow/eco/spares_plan.py flow/compare_transmit.py $(START_DEF) $(SRAM_LEF) $(SPARES_BUILD)/spares_leaves.txt \
		-- sh -c 'mkdir -p $(SPARES_BUILD)/reports && python3 flow/eco/spares_plan.py --start $(START_DEF) $(SPARES_LEF) \
		--groups 48 --bin 200 240 --reach 200 --window 60 --rounds 30 --choices 40 \
		--transmit-distance 10 --macro-halo 5 --capture-margin 10 \
		--leaves $(SPARES_BUILD)/spares_leaves.txt --leaf-choices 40 --leaf-reach 300 \
		--leaf-slew-limit 0.140 --leaf-slew-rate 0.00015 \
		--plan $(SPARES_BUILD)/spares_plan.tcl --near $(SPARES_BUILD)/spares_transmit_near.txt \
		--report $(SPARES_BUILD)/reports/spares_plan.txt'
	@head -4 $(SPARES_BUILD)/reports/spares_plan.txt

spares-layout: spares-plan
	@$(SPARES_STAGE) eco_1_edit --out $(SPARES_BUILD)/eco_1_edit.odb $(SPARES_BUILD)/eco_1_edit.def \
		$(SPARES_BUILD)/eco_changed_nets.txt $(SPARES_BUILD)/reports/eco_1_edit.txt \
		--in flow/eco/spares_edit.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(ECO_BUILD)/final.odb \
		$(SPARES_BUILD)/spares_plan.tcl \
		-- env ECO_START=start $(spares_layout_run) flow/eco/spares_edit.tcl
	@grep -v '^group ' $(SPARES_BUILD)/reports/eco_1_edit.txt
	@$(SPARES_STAGE) eco_2_route --out $(SPARES_BUILD)/eco_2_route.def $(SPARES_BUILD)/reports/eco_2_route.txt \
		--in flow/eco/route.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(SPARES_BUILD)/eco_1_edit.odb \
		$(SPARES_BUILD)/eco_changed_nets.txt \
		-- $(spares_layout_run) flow/eco/route.tcl
	@cat $(SPARES_BUILD)/reports/eco_2_route.txt
	@$(SPARES_STAGE) eco_3_splice --out $(SPARES_BUILD)/eco_3_splice.def \
		--in flow/eco/splice.py $(SPARES_BUILD)/eco_1_edit.def $(SPARES_BUILD)/eco_2_route.def \
		$(SPARES_BUILD)/eco_changed_nets.txt \
		-- python3 flow/eco/splice.py --edited $(SPARES_BUILD)/eco_1_edit.def --routed $(SPARES_BUILD)/eco_2_route.def \
		--changed $(SPARES_BUILD)/eco_changed_nets.txt --out $(SPARES_BUILD)/eco_3_splice.def
	@$(SPARES_STAGE) eco_final --out $(SPARES_BUILD)/final.odb $(SPARES_BUILD)/final.def $(SPARES_BUILD)/final.v \
		$(SPARES_BUILD)/final.pg.v $(SPARES_BUILD)/scan_chains.txt $(SPARES_BUILD)/scan_off_chain.txt \
		$(SPARES_BUILD)/reports/eco_final.txt \
		--in flow/eco/final.tcl $(SPARES_INPUTS) $(SPARES_BUILD)/eco_3_splice.def $(ECO_BUILD)/scan_chains.txt \
		-- $(spares_layout_run) flow/eco/final.tcl
	@cat $(SPARES_BUILD)/reports/eco_final.txt

# The window of the start and of the spares layout on the router's extraction with the vias' resistance, at
# each corner in a session of its own, and the slack of both modes on the same parasitics.
define spares_window
	$(foreach corner,$(WINDOW_CORNERS),@$(SPARES_STAGE) $(1)_window_$(corner) \
		--out $(SPARES_BUILD)/$(1)_window_$(corner).tcl $(SPARES_BUILD)/$(1)_$(corner).spef \
		--in flow/eco/window.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(SPARES_BUILD)/$(1).odb \
		-- env WINDOW_LAYOUT=$(1) WINDOW_CORNER=$(corner) $(spares_layout_run) flow/eco/window.tcl
	)
	$(foreach corner,$(WINDOW_CORNERS),$(foreach mode,$(ECO_TIMING_MODES),@$(SPARES_STAGE) $(1)_timing_$(mode)_$(corner) \
		--out $(SPARES_BUILD)/reports/$(1)_timing_$(mode)_$(corner).txt \
		--in flow/eco/timing.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(SPARES_BUILD)/$(1).odb $(SPARES_BUILD)/$(1)_$(corner).spef \
		-- env TIMING_LAYOUT=$(1) TIMING_MODE=$(mode) TIMING_CORNER=$(corner) $(spares_layout_run) flow/eco/timing.tcl
	))
endef
spares-timing: spares-layout
	$(call spares_window,start)
	$(call spares_window,final)
	@cat $(SPARES_BUILD)/reports/final_timing_*.txt
	@python3 flow/eco/window_compare.py --build $(SPARES_BUILD) --start start --eco final --corners $(WINDOW_CORNERS) \
		--out $(SPARES_BUILD)/reports/window_compare.txt | tail -1
	@$(SPARES_STAGE) final_leaf_slew --out $(SPARES_BUILD)/reports/spares_leaf_slew.txt \
		--in flow/eco/spares_leaf_slew.tcl $(SPARES_INPUTS) $(CONSTRAINTS) $(SPARES_BUILD)/final.odb \
		$(SPARES_BUILD)/final_tt.spef $(SPARES_BUILD)/spares_leaves.txt $(SPARES_BUILD)/spares_plan.tcl \
		-- env LEAF_SLEW_LIMIT=$(LEAF_SLEW_LIMIT) LEAF_SLEW_RATE=0.00015 \
		LEAF_SLEW_REPORT=$(SPARES_BUILD)/reports/spares_leaf_slew.txt $(spares_layout_run) flow/eco/spares_leaf_slew.tcl
	@tail -1 $(SPARES_BUILD)/reports/spares_leaf_slew.txt

# The leaves' slew is held to sign-off's 0.150 ns less the 0.003 ns that its extraction reads above the
# router's. The stage must fail with a limit below the leaves' slew.
LEAF_SLEW_LIMIT := 0.147
spares-leaf-slew-fault: spares-timing
	! env LEAF_SLEW_LIMIT=0.100 LEAF_SLEW_RATE=0.00015 LEAF_SLEW_REPORT=$(SPARES_BUILD)/leaf_slew_fault.txt \
		FLOW_BUILD=$(SPARES_BUILD) \
		ECO_SETTINGS_EXTRA=$(SPARES_SETTINGS) $(layout_run) flow/eco/spares_leaf_slew.tcl \
		> $(SPARES_BUILD)/leaf_slew_fault.log 2>&1
	grep '^FAIL leaf slew: ' $(SPARES_BUILD)/leaf_slew_fault.log | head -3
	grep '^FAIL spare leaf slew: ' $(SPARES_BUILD)/leaf_slew_fault.log

# transmit structures of the spares layout against release 1.3's
spares-compare: spares-layout
	@mkdir -p $(SPARES_BUILD)/reports
	$(COMPARE_RUN) --start $(START_DEF) --eco $(SPARES_BUILD)/final.def --out $(SPARES_BUILD)/reports/compare_transmit.txt

# The released targets for GDS, views, measurements and hand-off run on the spares layout with its build
# folder, and start from that layout as built. Its hand-off set is release 1.4's, with the spare check's list.
SPARES_HANDOFF := build/eco/spares_handoff
SPARES_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SPARES_BUILD) LAYOUT_READY=spares-layout-present \
	HANDOFF_SET=$(SPARES_HANDOFF) HANDOFF_SPARES=$(SPARES_BUILD)/reports/spares/spare_list.txt \
	SIGNOFF_DIR=build/signoff/frombork_htt_spares \
	SIGNOFF_TIMING=build/eco/spares_signoff_timing
spares-layout-present:
	@test -f $(B)/final.odb -a -f $(B)/final.def || { echo "no spares layout in $(B)"; exit 1; }

spares-gds: spares-layout
	@$(SPARES_MAKE) gds
spares-views: spares-layout
	@$(SPARES_MAKE) views
spares-reports: spares-layout
	@$(SPARES_MAKE) reports
spares-reports-fault: spares-layout
	@$(SPARES_MAKE) reports-fault
spares-handoff: spares-layout spares-check
	@$(SPARES_MAKE) handoff
spares-handoff-readback: spares-layout spares-check
	@$(SPARES_MAKE) handoff-readback

# scan shift through every chain of the spares netlist, by its own chain list
spares-scan-sim: spares-layout
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SPARES_BUILD)/final.v SCAN_CHAINS=$(SPARES_BUILD)/scan_chains.txt \
		SCAN_OFF_CHAIN=$(SPARES_BUILD)/scan_off_chain.txt SCAN_BUILD=build/eco/spares_scan

# the README's picture, of the spares layout, which release 1.4 hands off, and the plan's picture of the
# group places
spares-layout-picture: spares-layout
	env PICTURE_DEF=$(SPARES_BUILD)/final.def PICTURE_IMAGE=doc/layout.png PICTURE_RESOLUTION=5 $(openroad_run) flow/picture.tcl
spares-plan-picture: spares-layout
	python3 flow/eco/spares_picture.py --def $(SPARES_BUILD)/final.def $(SPARES_LEF) --reach 200 --out doc/spares.svg

# The final stage must stop on the spares layout when the spare registers are not named as off the chains.
SPARES_FAULT := $(SPARES_BUILD)/fault
spares-chain-fault: spares-layout
	@mkdir -p $(SPARES_FAULT)/reports
	@ln -sfn ../../../flow/views $(SPARES_FAULT)/views
	cp $(SPARES_BUILD)/eco_3_splice.def $(SPARES_FAULT)/
	grep -v '^set eco_off_chain' $(SPARES_SETTINGS) > $(SPARES_FAULT)/settings.tcl
	! env FLOW_BUILD=$(SPARES_FAULT) ECO_SETTINGS_EXTRA=$(SPARES_FAULT)/settings.tcl $(layout_run) flow/eco/final.tcl \
		> $(SPARES_FAULT)/final.log 2>&1
	grep -E 'eco final: 48 scan flops on no chain: spare_' $(SPARES_FAULT)/final.log
	rm -f $(SPARES_FAULT)/eco_3_splice.def
