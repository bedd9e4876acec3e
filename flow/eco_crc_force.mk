# CRC force ECO on the released layout: the patched copy of the sources, and the ECO's stages from the
# released final database

ECO_NAME := crc_force
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_NAME)/$(ECO_NAME).patch
ECO_SIGNOFF_CONFIG := signoff/frombork_htt_$(ECO_NAME).toml
ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)

include flow/eco_compare.mk

.PHONY: eco-patch

# The copy's design.json names the copy's files, so that the ECO's sign-off configuration reads them.
eco-patch:
	@$(STAGE) eco_patch --out $(ECO_SRC)/design.json \
		--in $(ECO_PATCH) $(ECO_SOURCES) \
		-- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model design.json $(ECO_SRC)/ \
		&& patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) \
		&& python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + \"/\"; \
		d[\"files\"] = [p + f for f in d[\"files\"]]; d[\"bench\"][\"files\"] = [p + f for f in d[\"bench\"][\"files\"]]; d[\"model\"] = p + d[\"model\"]; json.dump(d, open(sys.argv[1], \"w\"), indent=2)" $(ECO_SRC)/design.json $(ECO_SRC)'

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-synth

# the project's synthesis on the patched copy, whose netlist shows the new logic and is the reference of the
# equivalence proofs
eco-synth: eco-patch memory-views
	@$(STAGE) eco_synth --out $(ECO_BUILD)/synth.v \
		--in tools/synth.tcl $(SETTINGS):general,kit,memories,cells,synthesis $(CONSTRAINTS) $(ECO_SRC)/design.json \
		$(ECO_RTL) $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		-- $(synth_run) $(ECO_BUILD) constraints/flow.sdc $(ECO_RTL)

# ECO layout
# Each stage runs with the ECO's build folder as the flow's, so its logs, stamps and reports stay there. The
# start is the released final layout, read through the link start.odb.
ECO_STAGE = env FLOW_BUILD=$(ECO_BUILD) $(STAGE)
eco_layout_run = env FLOW_BUILD=$(ECO_BUILD) $(layout_run)
ECO_SETTINGS = flow/eco/eco_load.tcl flow/eco/settings.tcl $(BACKEND_SETTINGS)

.PHONY: eco-start eco-layout eco-timing eco-window-fault eco-layout-present eco-gds eco-views eco-reports eco-edit-fault eco-layout-picture \
	eco-reports-fault eco-handoff eco-handoff-readback eco-scan-sim eco-signoff

eco-start: eco
	@mkdir -p $(ECO_BUILD)
	@ln -sfn ../../flow/views $(ECO_BUILD)/views
	@ln -sfn ../../flow/final.odb $(ECO_BUILD)/start.odb

eco-layout: eco-start eco-synth
	@$(ECO_STAGE) eco_1_edit --out $(ECO_BUILD)/eco_1_edit.odb $(ECO_BUILD)/eco_1_edit.def $(ECO_BUILD)/eco_changed_nets.txt \
		$(ECO_BUILD)/reports/eco_1_edit.txt \
		--in flow/eco/edit.tcl $(ECO_SETTINGS) $(CONSTRAINTS) $(B)/final.odb $(B)/scan_chains.txt \
		-- env ECO_START=start $(eco_layout_run) flow/eco/edit.tcl
	@grep -v '^net ' $(ECO_BUILD)/reports/eco_1_edit.txt
	@$(ECO_STAGE) eco_2_route --out $(ECO_BUILD)/eco_2_route.def $(ECO_BUILD)/reports/eco_2_route.txt \
		--in flow/eco/route.tcl $(ECO_SETTINGS) $(CONSTRAINTS) $(ECO_BUILD)/eco_1_edit.odb $(ECO_BUILD)/eco_changed_nets.txt \
		-- $(eco_layout_run) flow/eco/route.tcl
	@cat $(ECO_BUILD)/reports/eco_2_route.txt
	@$(ECO_STAGE) eco_3_splice --out $(ECO_BUILD)/eco_3_splice.def \
		--in flow/eco/splice.py $(ECO_BUILD)/eco_1_edit.def $(ECO_BUILD)/eco_2_route.def $(ECO_BUILD)/eco_changed_nets.txt \
		-- python3 flow/eco/splice.py --edited $(ECO_BUILD)/eco_1_edit.def --routed $(ECO_BUILD)/eco_2_route.def \
		--changed $(ECO_BUILD)/eco_changed_nets.txt --out $(ECO_BUILD)/eco_3_splice.def
	@$(ECO_STAGE) eco_final --out $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v \
		$(ECO_BUILD)/final.pg.v $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/reports/eco_final.txt \
		--in flow/eco/final.tcl $(ECO_SETTINGS) $(ECO_BUILD)/eco_3_splice.def $(B)/scan_chains.txt \
		-- $(eco_layout_run) flow/eco/final.tcl
	@cat $(ECO_BUILD)/reports/eco_final.txt

# The window of the start and of the ECO layout on the router's extraction, with the vias' resistance, at each
# corner in a session of its own, and the slack of both modes on the same parasitics.
ECO_TIMING_MODES := func shift
define eco_window
	$(foreach corner,$(WINDOW_CORNERS),@$(ECO_STAGE) $(1)_window_$(corner) \
		--out $(ECO_BUILD)/$(1)_window_$(corner).tcl $(ECO_BUILD)/$(1)_$(corner).spef \
		--in flow/eco/window.tcl $(ECO_SETTINGS) $(CONSTRAINTS) $(ECO_BUILD)/$(1).odb \
		-- env WINDOW_LAYOUT=$(1) WINDOW_CORNER=$(corner) $(eco_layout_run) flow/eco/window.tcl
	)
	$(foreach corner,$(WINDOW_CORNERS),$(foreach mode,$(ECO_TIMING_MODES),@$(ECO_STAGE) $(1)_timing_$(mode)_$(corner) \
		--out $(ECO_BUILD)/reports/$(1)_timing_$(mode)_$(corner).txt \
		--in flow/eco/timing.tcl $(ECO_SETTINGS) $(CONSTRAINTS) $(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1)_$(corner).spef \
		-- env TIMING_LAYOUT=$(1) TIMING_MODE=$(mode) TIMING_CORNER=$(corner) $(eco_layout_run) flow/eco/timing.tcl
	))
endef
eco-timing: eco-layout
	$(call eco_window,start)
	$(call eco_window,final)
	@cat $(ECO_BUILD)/reports/final_timing_*.txt
	@python3 flow/eco/window_compare.py --build $(ECO_BUILD) --start start --eco final --corners $(WINDOW_CORNERS) \
		--out $(ECO_BUILD)/reports/window_compare.txt | tail -1

# The compare must fail on an ECO window whose side A lanes rise 0.0051 ns later at ss than the start's, which
# the report's rounded checks do not show.
eco-window-fault: eco-timing
	@mkdir -p $(ECO_BUILD)/fault/reports
	cp $(ECO_BUILD)/reports/start_window_ss.txt $(ECO_BUILD)/fault/reports/
	cp $(ECO_BUILD)/reports/start_window_ss.txt $(ECO_BUILD)/fault/reports/late_window_ss.txt
	cp $(ECO_BUILD)/start_window_ss.tcl $(ECO_BUILD)/fault/
	awk '$$5 == "a" {split($$0, part, "{{"); split(part[2], value, " "); \
		$$0 = part[1] "{{" value[1] " " sprintf("%.6f", value[2] + 0.0051) " " value[3] " " value[4] " " value[5] " " value[6] " " value[7] " " value[8]} {print}' \
		$(ECO_BUILD)/start_window_ss.tcl > $(ECO_BUILD)/fault/late_window_ss.tcl
	! python3 flow/eco/window_compare.py --build $(ECO_BUILD)/fault --start start --eco late --corners ss \
		--out $(ECO_BUILD)/fault/window_compare.txt > /dev/null
	grep -E '^ss side a setup after rise .* change -0.005100 FAIL$$' $(ECO_BUILD)/fault/window_compare.txt

# The released targets for GDS, views, measurements and hand-off run on the ECO layout with its build folder,
# and start from the ECO layout as built.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) LAYOUT_READY=eco-layout-present \
	SIGNOFF_DIR=build/signoff/frombork_htt_crc_force SIGNOFF_TIMING=build/eco/signoff_timing
eco-layout-present:
	@test -f $(B)/final.odb -a -f $(B)/final.def || { echo "no ECO layout in $(B)"; exit 1; }

eco-gds: eco-layout
	@$(ECO_MAKE) gds
eco-views: eco-layout
	@$(ECO_MAKE) views
eco-reports: eco-layout
	@$(ECO_MAKE) reports
eco-reports-fault: eco-layout
	@$(ECO_MAKE) reports-fault
eco-handoff: eco-layout
	@$(ECO_MAKE) handoff
eco-handoff-readback: eco-layout
	@$(ECO_MAKE) handoff-readback

# scan shift through every chain of the ECO netlist, by its own chain list
eco-scan-sim: eco-layout
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
		SCAN_BUILD=build/eco/scan

# The edit must stop on a start layout whose side A write enable decodes only part of its offset. The damaged
# start and the failing edit stay in a folder of their own.
ECO_FAULT = $(ECO_BUILD)/fault
eco-edit-fault: eco-start
	@mkdir -p $(ECO_FAULT)/reports
	@ln -sfn ../../../flow/views $(ECO_FAULT)/views
	env FLOW_BUILD=$(ECO_FAULT) ECO_START=../start $(layout_run) flow/eco/damage_start.tcl > $(ECO_FAULT)/damage_start.log 2>&1
	! env FLOW_BUILD=$(ECO_FAULT) ECO_START=damaged_start $(layout_run) flow/eco/edit.tcl > $(ECO_FAULT)/edit.log 2>&1
	grep -E "the decode of side 0 selects 8'h40 8'h44 " $(ECO_FAULT)/edit.log

# the README's picture, of the ECO layout, which release 1.3 hands off
eco-layout-picture: eco-layout
	env PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_IMAGE=doc/layout.png PICTURE_RESOLUTION=5 $(openroad_run) flow/picture.tcl
