# CRC flood in metal alone on release 1.4's layout: the patched copy of the sources (the CRC force patch, then
# the CRC flood patch), and the ECO's stages from the spares layout's final database

FLOOD_NAME := crc_flood
FLOOD_BUILD := build/eco/$(FLOOD_NAME)
FLOOD_SRC := $(FLOOD_BUILD)/src
FLOOD_PATCH := eco/$(FLOOD_NAME)/$(FLOOD_NAME).patch
FLOOD_SIGNOFF_CONFIG := signoff/frombork_htt_$(FLOOD_NAME).toml

.PHONY: flood-patch flood-synth

# The copy's design.json names the copy's files, so that the ECO's sign-off configuration reads them.
flood-patch: eco-patch
	@$(STAGE) flood_patch --out $(FLOOD_SRC)/design.json \
		--in $(FLOOD_PATCH) $(ECO_PATCH) $(ECO_SOURCES) \
		-- sh -c 'rm -rf $(FLOOD_SRC) && mkdir -p $(FLOOD_SRC) && cp -r rtl tb model design.json $(FLOOD_SRC)/ \
		&& patch -d $(FLOOD_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) \
		&& patch -d $(FLOOD_SRC) -p1 --quiet --no-backup-if-mismatch < $(FLOOD_PATCH) \
		&& python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + \"/\"; \
		d[\"files\"] = [p + f for f in d[\"files\"]]; d[\"bench\"][\"files\"] = [p + f for f in d[\"bench\"][\"files\"]]; d[\"model\"] = p + d[\"model\"]; json.dump(d, open(sys.argv[1], \"w\"), indent=2)" $(FLOOD_SRC)/design.json $(FLOOD_SRC)'

FLOOD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOOD_SRC)/design.json"))["files"]))')

# the project's synthesis on the patched copy, whose netlist is the reference of the equivalence proof and is
# not used in the layout
flood-synth: flood-patch memory-views
	@$(STAGE) flood_synth --out $(FLOOD_BUILD)/synth.v \
		--in tools/synth.tcl $(SETTINGS):general,kit,memories,cells,synthesis $(CONSTRAINTS) $(FLOOD_SRC)/design.json \
		$(FLOOD_RTL) $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		-- $(synth_run) $(FLOOD_BUILD) constraints/flow.sdc $(FLOOD_RTL)

# ECO layout
# Each stage runs with the ECO's build folder as the flow's; the start is release 1.4's final layout, read
# through the link start.odb.
FLOOD_SETTINGS := flow/eco/flood_settings.tcl
FLOOD_STAGE = env FLOW_BUILD=$(FLOOD_BUILD) $(STAGE)
flood_layout_run = env FLOW_BUILD=$(FLOOD_BUILD) ECO_SETTINGS_EXTRA=$(FLOOD_SETTINGS) $(layout_run)
FLOOD_INPUTS = flow/eco/eco_load.tcl flow/eco/settings.tcl $(FLOOD_SETTINGS) $(BACKEND_SETTINGS)
FLOOD_START_DEF := $(SPARES_BUILD)/final.def

.PHONY: flood-start flood-edit flood-layout flood-timing flood-layout-present

flood-start: spares-layout
	@mkdir -p $(FLOOD_BUILD)
	@ln -sfn ../../flow/views $(FLOOD_BUILD)/views
	@ln -sfn ../spares/final.odb $(FLOOD_BUILD)/start.odb

# The edit finds the junctions, wires the spare cells to them and counts the nets that change.
flood-edit: flood-start flood-synth
	@$(FLOOD_STAGE) eco_1_edit --out $(FLOOD_BUILD)/eco_1_edit.odb $(FLOOD_BUILD)/eco_1_edit.def \
		$(FLOOD_BUILD)/eco_changed_nets.txt $(FLOOD_BUILD)/flood_used.txt $(FLOOD_BUILD)/reports/eco_1_edit.txt \
		--in flow/eco/flood_edit.tcl $(FLOOD_INPUTS) $(CONSTRAINTS) $(SPARES_BUILD)/final.odb $(SPARES_BUILD)/scan_chains.txt \
		-- env ECO_START=start $(flood_layout_run) flow/eco/flood_edit.tcl
	@grep -v '^net ' $(FLOOD_BUILD)/reports/eco_1_edit.txt

flood-layout: flood-edit
	@$(FLOOD_STAGE) eco_2_route --out $(FLOOD_BUILD)/eco_2_route.def $(FLOOD_BUILD)/reports/eco_2_route.txt \
		--in flow/eco/route.tcl $(FLOOD_INPUTS) $(CONSTRAINTS) $(FLOOD_BUILD)/eco_1_edit.odb \
		$(FLOOD_BUILD)/eco_changed_nets.txt \
		-- $(flood_layout_run) flow/eco/route.tcl
	@cat $(FLOOD_BUILD)/reports/eco_2_route.txt
	@$(FLOOD_STAGE) eco_3_splice --out $(FLOOD_BUILD)/eco_3_splice.def \
		--in flow/eco/splice.py $(FLOOD_BUILD)/eco_1_edit.def $(FLOOD_BUILD)/eco_2_route.def \
		$(FLOOD_BUILD)/eco_changed_nets.txt \
		-- python3 flow/eco/splice.py --edited $(FLOOD_BUILD)/eco_1_edit.def --routed $(FLOOD_BUILD)/eco_2_route.def \
		--changed $(FLOOD_BUILD)/eco_changed_nets.txt --out $(FLOOD_BUILD)/eco_3_splice.def
	@$(FLOOD_STAGE) eco_final --out $(FLOOD_BUILD)/final.odb $(FLOOD_BUILD)/final.def $(FLOOD_BUILD)/final.v \
		$(FLOOD_BUILD)/final.pg.v $(FLOOD_BUILD)/scan_chains.txt $(FLOOD_BUILD)/scan_off_chain.txt \
		$(FLOOD_BUILD)/reports/eco_final.txt \
		--in flow/eco/final.tcl $(FLOOD_INPUTS) $(FLOOD_BUILD)/eco_3_splice.def $(SPARES_BUILD)/scan_chains.txt \
		-- $(flood_layout_run) flow/eco/final.tcl
	@cat $(FLOOD_BUILD)/reports/eco_final.txt

# The window of the start and of the ECO layout on the router's extraction with the vias' resistance, at each
# corner in a session of its own, and the slack of both modes on the same parasitics.
define flood_window
	$(foreach corner,$(WINDOW_CORNERS),@$(FLOOD_STAGE) $(1)_window_$(corner) \
		--out $(FLOOD_BUILD)/$(1)_window_$(corner).tcl $(FLOOD_BUILD)/$(1)_$(corner).spef \
		--in flow/eco/window.tcl $(FLOOD_INPUTS) $(CONSTRAINTS) $(FLOOD_BUILD)/$(1).odb \
		-- env WINDOW_LAYOUT=$(1) WINDOW_CORNER=$(corner) $(flood_layout_run) flow/eco/window.tcl
	)
	$(foreach corner,$(WINDOW_CORNERS),$(foreach mode,$(ECO_TIMING_MODES),@$(FLOOD_STAGE) $(1)_timing_$(mode)_$(corner) \
		--out $(FLOOD_BUILD)/reports/$(1)_timing_$(mode)_$(corner).txt \
		--in flow/eco/timing.tcl $(FLOOD_INPUTS) $(CONSTRAINTS) $(FLOOD_BUILD)/$(1).odb $(FLOOD_BUILD)/$(1)_$(corner).spef \
		-- env TIMING_LAYOUT=$(1) TIMING_MODE=$(mode) TIMING_CORNER=$(corner) $(flood_layout_run) flow/eco/timing.tcl
	))
endef
flood-timing: flood-layout
	$(call flood_window,start)
	$(call flood_window,final)
	@cat $(FLOOD_BUILD)/reports/final_timing_*.txt
	@python3 flow/eco/window_compare.py --build $(FLOOD_BUILD) --start start --eco final --corners $(WINDOW_CORNERS) \
		--out $(FLOOD_BUILD)/reports/window_compare.txt | tail -1

flood-layout-present:
	@test -f $(B)/final.odb -a -f $(B)/final.def || { echo "no CRC flood layout in $(B)"; exit 1; }

# transmit structures of the ECO layout against release 1.4's
.PHONY: flood-compare flood-gds flood-views flood-reports flood-reports-fault flood-handoff flood-handoff-readback \
	flood-scan-sim flood-equiv flood-layout-picture

flood-compare: memory-views flood-layout
	@mkdir -p $(FLOOD_BUILD)/reports
	$(COMPARE_RUN) --start $(FLOOD_START_DEF) --eco $(FLOOD_BUILD)/final.def --out $(FLOOD_BUILD)/reports/compare_transmit.txt

# The released targets for GDS, views, measurements and hand-off run on the ECO layout with its build folder,
# and start from that layout as built. Its hand-off set is release 1.5's, with the spare list that marks the
# used cells.
FLOOD_HANDOFF := build/eco/crc_flood_handoff
FLOOD_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(FLOOD_BUILD) LAYOUT_READY=flood-layout-present \
	HANDOFF_SET=$(FLOOD_HANDOFF) HANDOFF_SPARES=$(FLOOD_BUILD)/reports/spares/spare_list.txt \
	SIGNOFF_DIR=build/signoff/frombork_htt_crc_flood \
	SIGNOFF_TIMING=build/eco/crc_flood_signoff_timing

flood-gds: flood-layout
	@$(FLOOD_MAKE) gds
flood-views: flood-layout
	@$(FLOOD_MAKE) views
flood-reports: flood-layout
	@$(FLOOD_MAKE) reports
flood-reports-fault: flood-layout
	@$(FLOOD_MAKE) reports-fault
flood-handoff: flood-layout flood-check
	@$(FLOOD_MAKE) handoff
flood-handoff-readback: flood-layout flood-check
	@$(FLOOD_MAKE) handoff-readback

# scan shift through every chain of the ECO netlist, by its own chain list
flood-scan-sim: flood-layout
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOOD_BUILD)/final.v SCAN_CHAINS=$(FLOOD_BUILD)/scan_chains.txt \
		SCAN_OFF_CHAIN=$(FLOOD_BUILD)/scan_off_chain.txt SCAN_BUILD=build/eco/crc_flood_scan

# the README's picture, of the ECO layout, which release 1.5 hands off
flood-layout-picture: flood-layout
	env PICTURE_DEF=$(FLOOD_BUILD)/final.def PICTURE_IMAGE=doc/layout.png PICTURE_RESOLUTION=5 $(openroad_run) flow/picture.tcl

# worst setup and hold of the new logic's paths at each corner and mode, on the router's extraction
define flood_paths
	$(foreach corner,$(WINDOW_CORNERS),$(foreach mode,$(ECO_TIMING_MODES),@$(FLOOD_STAGE) flood_paths_$(mode)_$(corner) \
		--out $(FLOOD_BUILD)/reports/flood_paths_$(mode)_$(corner).txt \
		--in flow/eco/flood_paths.tcl $(FLOOD_INPUTS) $(CONSTRAINTS) $(FLOOD_BUILD)/final.odb $(FLOOD_BUILD)/final_$(corner).spef \
		$(FLOOD_BUILD)/flood_used.txt \
		-- env PATHS_MODE=$(mode) PATHS_CORNER=$(corner) $(flood_layout_run) flow/eco/flood_paths.tcl
	))
endef
.PHONY: flood-paths
flood-paths: flood-timing
	$(call flood_paths)
	@python3 flow/eco/flood_paths_summary.py $(FLOOD_BUILD)/reports/flood_paths_*.txt

# The edit must stop on a start layout whose side A link-down cell takes tx_up_q in place of rx_down. The
# damaged start and the failing edit stay in a folder of their own.
FLOOD_FAULT = $(FLOOD_BUILD)/fault
.PHONY: flood-edit-fault flood-paths-fault
flood-edit-fault: flood-start
	@mkdir -p $(FLOOD_FAULT)/reports
	@ln -sfn ../../../flow/views $(FLOOD_FAULT)/views
	env FLOW_BUILD=$(FLOOD_FAULT) ECO_START=../start ECO_SETTINGS_EXTRA=$(FLOOD_SETTINGS) $(layout_run) \
		flow/eco/flood_damage_start.tcl \
		> $(FLOOD_FAULT)/damage_start.log 2>&1
	! env FLOW_BUILD=$(FLOOD_FAULT) ECO_START=damaged_start ECO_SETTINGS_EXTRA=$(FLOOD_SETTINGS) $(layout_run) \
		flow/eco/flood_edit.tcl > $(FLOOD_FAULT)/edit.log 2>&1
	grep -E "side 0: \S+ is not the link-down term of tx_up_q, tx_up and " $(FLOOD_FAULT)/edit.log

# The summary must fail on a copy of the ff report with one hold slack made negative, and on one with a line
# that it cannot read.
flood-paths-fault: flood-paths
	@mkdir -p $(FLOOD_FAULT)
	sed '2s/hold \+[0-9.]\+$$/hold  -0.010/' $(FLOOD_BUILD)/reports/flood_paths_func_ff.txt > $(FLOOD_FAULT)/flood_paths_func_ff.txt
	! python3 flow/eco/flood_paths_summary.py $(FLOOD_BUILD)/reports/flood_paths_func_ss.txt $(FLOOD_FAULT)/flood_paths_func_ff.txt \
		> $(FLOOD_FAULT)/paths_negative.log
	grep 'worst hold -0.010 ns at ff' $(FLOOD_FAULT)/paths_negative.log
	sed '3s/setup/set up/' $(FLOOD_BUILD)/reports/flood_paths_func_ss.txt > $(FLOOD_FAULT)/flood_paths_func_ss.txt
	! python3 flow/eco/flood_paths_summary.py $(FLOOD_FAULT)/flood_paths_func_ss.txt > $(FLOOD_FAULT)/paths_unread.log 2>&1
	grep 'cannot parse' $(FLOOD_FAULT)/paths_unread.log

# the plan's picture of the used spare groups and the new nets' wiring
.PHONY: flood-plan-picture
flood-plan-picture: flood-layout
	python3 flow/eco/flood_picture.py --def $(FLOOD_BUILD)/final.def $(SPARES_LEF) --used $(FLOOD_BUILD)/flood_used.txt \
		--nets $(FLOOD_BUILD)/eco_changed_nets.txt --out doc/crc_flood.svg
