include tools/tools.mk
include flow/backend.mk

FLOW_BUILD ?= build/flow
export FLOW_BUILD
SIGNOFF_CONFIG := signoff/frombork_htt.toml
STAGE := python3 flow/stage.py
SETTINGS := flow/settings.tcl
COMMON := $(SETTINGS):general,kit,memories,cells,routing
LOAD := flow/load.tcl $(COMMON)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
	|| { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg.sv$$'; })
CONSTRAINTS := $(wildcard constraints/*.sdc)
B := $(FLOW_BUILD)

include tools/sim.mk
include tools/scan.mk
include tools/equiv.mk
-include model/model.mk
include flow/metal_eco.mk
include flow/power.mk
include flow/release.mk
include flow/spares.mk

.PHONY: all memory-views synth floorplan place early check-floorplan check-floorplan-fault picture ci-flow \
	model bench netlist ci ci-function layout-picture clean-flow
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: place

memory-views:
	@$(STAGE) views --out $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		--in flow/views.tcl $(SETTINGS):general,kit,memories -- tclsh flow/views.tcl

synth: memory-views
	@$(STAGE) synth --out $(B)/synth.v \
		--in tools/synth.tcl $(SETTINGS):general,kit,memories,cells,synthesis $(CONSTRAINTS) $(RTL_FILES) \
		$(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		-- $(synth_run) $(B) constraints/flow.sdc $(RTL_FILES)

floorplan: synth
	@$(STAGE) 1_floorplan --out $(B)/1_floorplan.odb \
		--in flow/floorplan.tcl flow/macro_placement.tcl flow/pin_placement.tcl $(LOAD) $(SETTINGS):floorplan \
		$(CONSTRAINTS) $(B)/synth.v -- $(layout_run) flow/floorplan.tcl
	@$(STAGE) 2_scan_swap --out $(B)/2_scan_swap.odb \
		--in flow/scan_swap.tcl $(LOAD) $(SETTINGS):scan $(CONSTRAINTS) $(B)/1_floorplan.odb \
		-- $(layout_run) flow/scan_swap.tcl
	@$(STAGE) 3_power --out $(B)/3_power.odb \
		--in flow/power.tcl $(LOAD) $(SETTINGS):floorplan,power,taps $(CONSTRAINTS) $(B)/2_scan_swap.odb \
		-- $(layout_run) flow/power.tcl

place: floorplan
	@$(STAGE) 4_place_initial --out $(B)/4_place_initial.odb \
		--in flow/place_initial.tcl flow/pin_structures.tcl $(LOAD) $(SETTINGS):floorplan,placement \
		$(CONSTRAINTS) $(B)/3_power.odb \
		-- $(layout_run) flow/place_initial.tcl
	@$(STAGE) 5_scan_stitch --out $(B)/5_scan_stitch.odb \
		--in flow/scan_stitch.tcl $(LOAD) $(SETTINGS):scan $(CONSTRAINTS) $(B)/4_place_initial.odb \
		-- $(layout_run) flow/scan_stitch.tcl
	@$(STAGE) 6_place_global --out $(B)/6_place_global.odb \
		--in flow/place_global.tcl $(LOAD) $(SETTINGS):placement $(CONSTRAINTS) $(B)/5_scan_stitch.odb \
		-- $(layout_run) flow/place_global.tcl
	@$(STAGE) 7_resize --out $(B)/7_resize.odb \
		--in flow/resize.tcl flow/reset_tree.tcl flow/backend_load.tcl flow/backend_settings.tcl $(LOAD) \
		$(SETTINGS):placement,reset $(CONSTRAINTS) $(B)/6_place_global.odb \
		-- $(layout_run) flow/resize.tcl
	$(spares_stage)
	@$(STAGE) 8_place_detail --out $(B)/8_place_detail.odb $(B)/8_place_detail.def \
		--in flow/place_detail.tcl $(LOAD) $(CONSTRAINTS) $(B)/7_spares.odb \
		-- $(layout_run) flow/place_detail.tcl
	@$(STAGE) report_timing --out $(B)/reports/timing_summary.txt \
		--in flow/report_timing.tcl $(LOAD) $(SETTINGS):reports $(CONSTRAINTS) $(B)/8_place_detail.odb \
		-- $(layout_run) flow/report_timing.tcl
	@$(STAGE) report_congestion --out $(B)/reports/congestion.rpt \
		--in flow/report_congestion.tcl $(LOAD) $(SETTINGS):reports $(CONSTRAINTS) $(B)/8_place_detail.odb \
		-- $(layout_run) flow/report_congestion.tcl
	@cat $(B)/reports/timing_summary.txt

picture: place
	@$(STAGE) picture --out $(B)/reports/placement.png \
		--in flow/picture.tcl $(SETTINGS):general,kit,memories $(B)/8_place_detail.def \
		-- env PICTURE_DEF=$(B)/8_place_detail.def PICTURE_IMAGE=$(B)/reports/placement.png \
		$(openroad_run) flow/picture.tcl

# the README's picture of the finished layout, committed as doc/layout.png
layout-picture: eco
	env PICTURE_DEF=$(B)/final.def PICTURE_IMAGE=doc/layout.png PICTURE_RESOLUTION=5 $(openroad_run) flow/picture.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(B)/8_place_detail.def --out $(B)/early -j 8

check-floorplan: place
	$(openroad_run) flow/check_floorplan.tcl

# The check must fail on a copy of the placed design with one memory turned upside down.
check-floorplan-fault: place
	python3 flow/damage_def.py $(B)/8_place_detail.def $(B)/damaged.def
	! env CHECK_DEF=$(B)/damaged.def $(openroad_run) flow/check_floorplan.tcl

ci-flow: place check-floorplan check-floorplan-fault early

# checks of a landing: the test of make signoff's verdict lines on made-up verdicts, the lock, bench, coverage and
# mutants by the sign-off command, then the flow through placement, its netlist proved against the RTL, and the
# placed design held to the floorplan and scan targets
CI_STEPS := signoff-verdict-fault ci-function ci-flow equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 8

ci: tools-present
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "$$step: pass"; \
		else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# model/model.mk adds the model runs as prerequisites of this target.
model:
ifeq ($(wildcard model/model.mk),)
	@echo "model: model/model.mk is missing"; exit 1
endif

bench: bench-sim

netlist: place
	@$(STAGE) netlist --out $(B)/8_place_detail.v \
		--in flow/write_netlist.tcl $(LOAD) $(SETTINGS):taps $(B)/8_place_detail.odb \
		-- $(layout_run) flow/write_netlist.tcl

clean-flow:
	rm -rf $(B)

# scan shift through every chain of the final netlist
.PHONY: final-scan-sim
final-scan-sim: eco
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(B)/final.v SCAN_BUILD=build/scan_final
