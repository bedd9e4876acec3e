BACKEND_SETTINGS = flow/backend_load.tcl flow/backend_settings.tcl $(LAYOUT_HOOKS) $(LOAD) $(SETTINGS):routing
SRAM_LEF = $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CORNERS := ss ff
MODES := func shift
PYTHON_EXE ?= python3
# the target that makes the final layout, which an ECO's make replaces by a check that its layout is there
LAYOUT_READY ?= eco

.PHONY: cts route finish gds eco views lanes handoff handoff-readback handoff-readback-fault reports reports-fault signoff signoff-verdict-fault \
	signoff-timing

cts: place
	@$(STAGE) 9_cts --out $(B)/9_cts.odb \
		--in flow/cts.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/8_place_detail.odb \
		-- $(layout_run) flow/cts.tcl

route: cts
	@$(STAGE) 10_global_route --out $(B)/10_global_route.odb $(B)/10_global_route.guide \
		--in flow/global_route.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/9_cts.odb \
		-- $(layout_run) flow/global_route.tcl
	@cat $(B)/reports/global_route_summary.txt
	@$(STAGE) 11_route --out $(B)/11_route.odb \
		--in flow/route.tcl $(SPARE_ROUTE_INPUTS) $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/10_global_route.odb \
		-- $(layout_run) flow/route.tcl
	@cat $(B)/reports/route_summary.txt

finish: route
	@$(STAGE) 12_finish --out $(B)/12_finish.odb $(B)/12_finish.def \
		--in flow/finish.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/11_route.odb \
		-- $(layout_run) flow/finish.tcl

# The routed layout's transmit window is timed on the router's extraction at each corner, one session each.
# Each ECO round resizes transmit cells in place from the extraction at ss, and is timed the same way. Every
# result is measured alike, and the best over the three corners becomes the final layout.
WINDOW_CORNERS := ss tt ff
define tx_window
	$(foreach corner,$(WINDOW_CORNERS),@$(STAGE) $(1)_window_$(corner) \
		--out $(B)/$(1)_window_$(corner).tcl $(B)/$(1)_$(corner).spef \
		--in flow/tx_window.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/$(1).odb \
		-- env WINDOW_LAYOUT=$(1) WINDOW_CORNER=$(corner) $(layout_run) flow/tx_window.tcl
	@cat $(B)/reports/$(1)_window_$(corner).txt
	)
endef
define eco_round
	@$(STAGE) $(2) --out $(B)/$(2).odb $(B)/$(2).def \
		--in flow/eco.tcl $(SPARE_ROUTE_INPUTS) $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/$(1).odb $(B)/$(1)_ss.spef \
		-- env ECO_FROM=$(1) ECO_TO=$(2) $(3) $(layout_run) flow/eco.tcl
	@cat $(B)/reports/$(2)_summary.txt
endef

ECO_LAYOUTS := 12_finish 13_eco 14_eco
eco: finish
	$(call tx_window,12_finish)
	$(call eco_round,12_finish,13_eco)
	$(call tx_window,13_eco)
	$(call eco_round,13_eco,14_eco)
	$(call tx_window,14_eco)
	@$(STAGE) eco_final --out $(B)/final.odb $(B)/final.def $(B)/final.v \
		--in flow/eco_pick.tcl $(BACKEND_SETTINGS) $(foreach layout,$(ECO_LAYOUTS),$(B)/$(layout).odb \
		$(foreach corner,$(WINDOW_CORNERS),$(B)/$(layout)_window_$(corner).tcl)) \
		-- env ECO_LAYOUTS="$(ECO_LAYOUTS)" $(layout_run) flow/eco_pick.tcl

gds: $(LAYOUT_READY)
	@$(STAGE) gds --out $(B)/final.gds \
		--in flow/gds.py $(B)/final.def $(SRAM_LEF) \
		-- $(PYTHON_EXE) flow/gds.py --def $(B)/final.def --top frombork_htt --out $(B)/final.gds \
		--tech $(PLATFORM_DIR)/sky130hd.lyt --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
		--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# Each view is written in a session of its own: one corner's parasitics and timing model, or one mode's
# constraints. The timing model is kept as the writer left it, before its delays were derated, in written/.
VIEW_INPUTS = flow/handoff.tcl $(BACKEND_SETTINGS) $(CONSTRAINTS) $(B)/final.odb
HANDOFF = $(B)/handoff/frombork_htt
WRITTEN = $(B)/handoff/written/frombork_htt
views: $(LAYOUT_READY)
	@$(STAGE) view_abstract --out $(HANDOFF).lef --in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=abstract $(layout_run) flow/handoff.tcl
	@$(STAGE) view_func --out $(HANDOFF)_func.sdc --in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=func $(layout_run) flow/handoff.tcl
	@$(STAGE) view_shift --out $(HANDOFF)_shift.sdc --in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=shift $(layout_run) flow/handoff.tcl
	@$(STAGE) view_ss --out $(HANDOFF)_ss_100C_1v60.spef $(HANDOFF)_ss_100C_1v60.lib $(WRITTEN)_ss_100C_1v60.lib \
		--in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=ss $(layout_run) flow/handoff.tcl
	@$(STAGE) view_tt --out $(HANDOFF)_tt_025C_1v80.spef $(HANDOFF)_tt_025C_1v80.lib $(WRITTEN)_tt_025C_1v80.lib \
		--in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=tt $(layout_run) flow/handoff.tcl
	@$(STAGE) view_ff --out $(HANDOFF)_ff_n40C_1v95.spef $(HANDOFF)_ff_n40C_1v95.lib $(WRITTEN)_ff_n40C_1v95.lib \
		--in $(VIEW_INPUTS) \
		-- env HANDOFF_VIEW=ff $(layout_run) flow/handoff.tcl

# Every measurement runs, and the target fails afterwards if any of them failed.
reports: views
	@status=0; \
	$(MAKE) --no-print-directory lanes || status=1; \
	for corner in $(CORNERS); do \
		env MEASURE_CORNER=$$corner $(layout_run) flow/measure_clocks.tcl > $(B)/reports/measure_clocks_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(B)/reports/measure_clocks_$$corner.log; \
		for mode in $(MODES); do \
			env MEASURE_CORNER=$$corner MEASURE_MODE=$$mode $(layout_run) flow/measure_clock_slew.tcl \
				> $(B)/reports/measure_clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -E '^(PASS|FAIL|N/A)' $(B)/reports/measure_clock_slew_$${mode}_$$corner.log | tail -1; \
		done; \
	done; \
	$(layout_run) flow/measure_utilization.tcl > $(B)/reports/measure_utilization.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(B)/reports/measure_utilization.log | tail -1; \
	exit $$status

# per-lane skew at both corners, each report written whole also where a lane misses its budget
lanes: views
	@status=0; \
	for corner in $(CORNERS); do \
		env MEASURE_CORNER=$$corner $(layout_run) flow/measure_lanes.tcl > $(B)/reports/measure_lanes_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(B)/reports/measure_lanes_$$corner.log | tail -1; \
		test -f $(B)/reports/lanes_$$corner.txt || { echo "lanes: no report at $$corner"; tail -5 $(B)/reports/measure_lanes_$$corner.log; }; \
	done; \
	exit $$status

# Each measurement must fail on a damaged layout or a tighter constraint.
reports-fault: views
	env DAMAGE=lane DAMAGED=$(B)/damaged_lane.odb $(layout_run) flow/damage_layout.tcl
	env DAMAGE=clock DAMAGED=$(B)/damaged_clock.odb $(layout_run) flow/damage_layout.tcl
	env DAMAGE=area DAMAGED=$(B)/damaged_area.odb $(layout_run) flow/damage_layout.tcl
	env DAMAGE=gate_levels DAMAGED=$(B)/damaged_gate_levels.odb $(layout_run) flow/damage_layout.tcl
	env DAMAGE=transmit DAMAGED=$(B)/damaged_transmit.odb $(layout_run) flow/damage_layout.tcl
	env DAMAGE=transmit_driver DAMAGED=$(B)/damaged_transmit_driver.odb $(layout_run) flow/damage_layout.tcl
	! env MEASURE_CORNER=ss MEASURE_DB=$(B)/damaged_lane.odb $(layout_run) flow/measure_lanes.tcl
	! env MEASURE_CORNER=ss MEASURE_DB=$(B)/damaged_transmit.odb $(layout_run) flow/measure_lanes.tcl \
		> $(B)/reports/fault_transmit.log 2>&1
	grep -E '^spread of the transitions .* FAIL' $(B)/reports/fault_transmit.log
	! env MEASURE_CORNER=ss MEASURE_DB=$(B)/damaged_transmit_driver.odb $(layout_run) flow/measure_lanes.tcl \
		> $(B)/reports/fault_transmit_driver.log 2>&1
	grep -E '^txa_cad\[5\] +damage_pin_buffer .* FAIL' $(B)/reports/fault_transmit_driver.log
	! env MEASURE_CORNER=ss MEASURE_DB=$(B)/damaged_clock.odb $(layout_run) flow/measure_clocks.tcl
	! env MEASURE_CORNER=ss MEASURE_DB=$(B)/damaged_gate_levels.odb $(layout_run) flow/measure_clocks.tcl \
		> $(B)/reports/fault_gate_levels.log 2>&1
	grep -E '^FAIL clock gates: [0-9]+, at most 2 buffer levels behind a gate' $(B)/reports/fault_gate_levels.log
	! env MEASURE_DB=$(B)/damaged_area.odb $(layout_run) flow/measure_utilization.tcl
	! env MEASURE_CORNER=ss MEASURE_MODE=func MEASURE_SDC=tests/cases/clock_slew_limit.sdc \
		$(layout_run) flow/measure_clock_slew.tcl

# The set is collected in build/handoff whatever the lanes' results, and the target then fails if a lane
# misses its budget.
HANDOFF_SET = $(patsubst %/,%,$(dir $(B)))/handoff
handoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory lanes || status=1; \
	rm -rf $(HANDOFF_SET); mkdir -p $(HANDOFF_SET); \
	cp $(B)/final.gds $(HANDOFF_SET)/frombork_htt.gds; \
	cp $(B)/final.v $(HANDOFF_SET)/frombork_htt.v; \
	cp $(B)/final.pg.v $(HANDOFF_SET)/frombork_htt.pg.v; \
	cp $(B)/scan_chains.txt $(HANDOFF_SET)/frombork_htt_scan_chains.txt; \
	cp $(HANDOFF).lef $(HANDOFF)_*.lib $(HANDOFF)_*.spef $(HANDOFF)_*.sdc $(HANDOFF_SET)/; \
	cat $(foreach corner,$(CORNERS),$(B)/reports/lanes_$(corner).txt) > $(HANDOFF_SET)/frombork_htt_lanes.txt || status=1; \
	$(if $(HANDOFF_SPARES),cp $(HANDOFF_SPARES) $(HANDOFF_SET)/frombork_htt_spares.txt || status=1;) \
	python3 flow/handoff_manifest.py --dir $(HANDOFF_SET) --database $(B)/final.odb || status=1; \
	exit $$status

# Every later run of the sign-off command empties its folder, so make signoff copies the timing tables of its
# run at once, with the digest of the layout that the run read, and the read-back takes them from the copy.
SIGNOFF_DIR ?= build/signoff/frombork_htt
SIGNOFF_TIMING ?= build/signoff_timing
signoff-timing:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "signoff-timing: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@rm -rf $(SIGNOFF_TIMING); mkdir -p $(SIGNOFF_TIMING)
	@cd $(SIGNOFF_DIR)/timing && for table in */*/sta.tsv; do \
		mkdir -p $(CURDIR)/$(SIGNOFF_TIMING)/$$(dirname $$table) && cp $$table $(CURDIR)/$(SIGNOFF_TIMING)/$$table || exit 1; \
	done
	@python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"]["$(B)/final.def"])' \
		$(SIGNOFF_DIR)/report.json > $(SIGNOFF_TIMING)/layout.txt
	@echo "signoff-timing: $$(ls $(SIGNOFF_TIMING)/*/*/sta.tsv | wc -l) tables copied to $(SIGNOFF_TIMING)"

# Each view of the set is read back once by the kind of tool that takes it in: the abstract's pins against the
# layout, the GDS against the abstract, the abstract in the router around a wrapper, each corner's timing view
# in the timer, alone and in the wrapper against the specification's budgets, and each mode's constraints with
# the netlist and parasitics in the timer, beside sign-off's timing where a copy of it is at hand. The wrapper
# through each corner's timing view must be no more optimistic than the netlist at that corner.
STA_RUN := sta -no_init -exit
READBACK = $(HANDOFF_SET)/readback
READBACK_RUNS = func:ss func:tt func:ff shift:ss
handoff-readback: handoff
	@mkdir -p $(READBACK); status=0; \
	python3 flow/readback_pins.py --lef $(HANDOFF_SET)/frombork_htt.lef --def $(B)/final.def \
		--out $(READBACK)/pins.txt > $(READBACK)/pins.log 2>&1 || status=1; \
	tail -1 $(READBACK)/pins.log; \
	$(PYTHON_EXE) flow/readback_gds.py --gds $(HANDOFF_SET)/frombork_htt.gds --lef $(HANDOFF_SET)/frombork_htt.lef \
		--top frombork_htt --macro sky130_sram_1kbyte_1rw1r_32x256_8 --macros 8 --out $(READBACK)/gds.txt \
		> $(READBACK)/gds.log 2>&1 || status=1; \
	tail -1 $(READBACK)/gds.log; \
	for run in $(READBACK_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; \
		env HANDOFF_SET=$(HANDOFF_SET) READBACK_MODE=$$mode READBACK_CORNER=$$corner SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
			READBACK_LAYOUT=$(B)/final.def $(STA_RUN) flow/readback_timing.tcl \
			> $(READBACK)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
		tail -1 $(READBACK)/timing_$${mode}_$$corner.log; \
	done; \
	env HANDOFF_SET=$(HANDOFF_SET) $(layout_run) flow/readback_abstract.tcl > $(READBACK)/abstract.log 2>&1 || status=1; \
	tail -1 $(READBACK)/abstract.log; \
	for corner in ss tt ff; do \
		env HANDOFF_SET=$(HANDOFF_SET) READBACK_CORNER=$$corner $(STA_RUN) flow/readback_liberty.tcl \
			> $(READBACK)/liberty_$$corner.log 2>&1 || status=1; \
		tail -1 $(READBACK)/liberty_$$corner.log; \
		env HANDOFF_SET=$(HANDOFF_SET) READBACK_CORNER=$$corner $(STA_RUN) flow/readback_view.tcl \
			> $(READBACK)/view_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)' $(READBACK)/view_$$corner.log; \
	done; \
	python3 flow/integration_tables.py --set $(HANDOFF_SET) --doc doc/integration.rst || status=1; \
	exit $$status

# The read-backs must fail on an abstract with one pin on another layer, on one with a pin moved inside the
# block, on parasitics without one loaded net, on timing views whose clock to output does not fall from ss
# to ff, on an ss view whose arcs from tx_clk to side A's lanes are 0.05 ns faster, and on the ss view as
# the writer leaves it, without derates.
handoff-readback-fault: handoff-readback
	sed '0,/^      LAYER met2 ;/s//      LAYER met3 ;/' $(HANDOFF_SET)/frombork_htt.lef > $(READBACK)/fault_layer.lef
	awk '/^  PIN core_clk$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 50; $$5 += 50; pin = 0} {print}' \
		$(HANDOFF_SET)/frombork_htt.lef > $(READBACK)/fault_buried.lef
	! python3 flow/readback_pins.py --lef $(READBACK)/fault_layer.lef --def $(B)/final.def --out $(READBACK)/fault_pins.txt
	! $(PYTHON_EXE) flow/readback_gds.py --gds $(HANDOFF_SET)/frombork_htt.gds --lef $(READBACK)/fault_layer.lef \
		--top frombork_htt --macro sky130_sram_1kbyte_1rw1r_32x256_8 --macros 8 --out $(READBACK)/fault_gds.txt
	! env HANDOFF_SET=$(HANDOFF_SET) READBACK_LEF=$(READBACK)/fault_buried.lef $(layout_run) flow/readback_abstract.tcl \
		> $(READBACK)/fault_abstract.log 2>&1
	grep -E 'GRT-0116|did not reach' $(READBACK)/fault_abstract.log
	rm -rf $(READBACK)/fault_set; mkdir -p $(READBACK)/fault_set/readback
	for file in $(HANDOFF_SET)/frombork_htt*; do ln -s $$(realpath $$file) $(READBACK)/fault_set/; done
	cp $(READBACK)/*.tsv $(READBACK)/*.txt $(READBACK)/fault_set/readback/
	cp $(READBACK)/liberty_ss.tsv $(READBACK)/fault_set/readback/liberty_ff.tsv
	cp doc/integration.rst $(READBACK)/fault_set/integration.rst
	! python3 flow/integration_tables.py --set $(READBACK)/fault_set --doc $(READBACK)/fault_set/integration.rst \
		> $(READBACK)/fault_tables.log 2>&1
	grep 'does not fall' $(READBACK)/fault_tables.log
	rm $(READBACK)/fault_set/frombork_htt_ss_100C_1v60.spef
	awk '/^\*D_NET/ {count++; if (count == 1) skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
		$(HANDOFF_SET)/frombork_htt_ss_100C_1v60.spef > $(READBACK)/fault_set/frombork_htt_ss_100C_1v60.spef
	! env HANDOFF_SET=$(READBACK)/fault_set READBACK_MODE=func READBACK_CORNER=ss $(STA_RUN) flow/readback_timing.tcl \
		> $(READBACK)/fault_timing.log 2>&1
	grep -E 'of which [1-9][0-9]* drive a load' $(READBACK)/fault_set/readback/timing_func_ss.txt
	awk '/^    pin\("/ {lane = /pin\("txa_(cad\[|ctl")/} /related_pin :/ {related = /"tx_clk"/} \
		/cell_(rise|fall)\(/ {table = lane && related; print; next} table && /}/ {table = 0} \
		table {line = $$0; $$0 = ""; while (match(line, /-?[0-9]+\.[0-9]+/)) { \
			$$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.05); \
			line = substr(line, RSTART + RLENGTH)} $$0 = $$0 line} {print}' \
		$(HANDOFF_SET)/frombork_htt_ss_100C_1v60.lib > $(READBACK)/fault_fast_lanes.lib
	! cmp -s $(READBACK)/fault_fast_lanes.lib $(HANDOFF_SET)/frombork_htt_ss_100C_1v60.lib
	! env HANDOFF_SET=$(HANDOFF_SET) READBACK_CORNER=ss READBACK_VIEW=$(READBACK)/fault_fast_lanes.lib \
		$(STA_RUN) flow/readback_view.tcl > $(READBACK)/fault_fast_lanes.log 2>&1
	grep '^FAIL transmit pins, side A setup' $(READBACK)/fault_fast_lanes.log
	cp $(WRITTEN)_ss_100C_1v60.lib $(READBACK)/fault_written.lib
	! env HANDOFF_SET=$(HANDOFF_SET) READBACK_CORNER=ss READBACK_VIEW=$(READBACK)/fault_written.lib \
		$(STA_RUN) flow/readback_view.tcl > $(READBACK)/fault_written.log 2>&1
	grep '^FAIL transmit pins' $(READBACK)/fault_written.log

# The timing view's local port and transmit figures at each corner beside release 1.5's, and the compare must
# fail on a table with a line that it cannot read.
VIEW_REFERENCE := runs/release_1_5_views
.PHONY: view-compare view-compare-fault
view-compare: handoff-readback
	python3 flow/compare_views.py --new $(READBACK) --reference $(VIEW_REFERENCE) --out $(READBACK)/view_compare.txt
view-compare-fault: handoff-readback
	@mkdir -p $(READBACK)/fault_views
	cp $(READBACK)/liberty_*.tsv $(READBACK)/fault_views/
	sed -i '2s/\t/ /' $(READBACK)/fault_views/liberty_tt.tsv
	! python3 flow/compare_views.py --new $(READBACK)/fault_views --reference $(VIEW_REFERENCE) \
		--out $(READBACK)/fault_views/compare.txt > $(READBACK)/fault_views/compare.log
	grep -E 'liberty_tt.tsv:2: cannot parse' $(READBACK)/fault_views/compare.log

# The setup slack of every clock gate's enable at ss in sign-off's timing, by gate family, and the check must
# fail on a table without one gate's checks.
GATE_TABLE = $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv
.PHONY: gate-enables gate-enables-fault
gate-enables:
	@mkdir -p $(B)/reports
	python3 flow/gate_enables.py --table $(GATE_TABLE) --netlist $(B)/final.v --out $(B)/reports/gate_enables.txt
gate-enables-fault:
	@mkdir -p $(B)/faults
	grep -v 'u_window_gate.gate_cell/GATE' $(GATE_TABLE) > $(B)/faults/gate_enables.tsv
	! python3 flow/gate_enables.py --table $(B)/faults/gate_enables.tsv --netlist $(B)/final.v \
		--out $(B)/faults/gate_enables.txt > $(B)/faults/gate_enables.log
	grep -E 'FAIL clock gate enables: 2 clock gates have no setup check of their enable' $(B)/faults/gate_enables.log

# A configuration's run counts as passed only on its verdict line SIGNOFF PASS, since the sign-off command
# exits 0 on an OPEN verdict. The run's output is kept in build/signoff_verdict_LEVEL.log.
signoff_verdict = { tee build/signoff_verdict_$(1).log; grep -q '^SIGNOFF PASS $(1):' build/signoff_verdict_$(1).log; }

# The verdict test must fail on an OPEN and on a FAIL verdict, and on output without a verdict line, and pass on
# a PASS line of its own level.
signoff-verdict-fault:
	@mkdir -p build
	! printf 'SIGNOFF OPEN fault_open: 28 passed; open: slack\n' | $(call signoff_verdict,fault_open)
	! printf 'SIGNOFF FAIL fault_fail: 29 passed; failed: slack\n' | $(call signoff_verdict,fault_fail)
	! printf 'PASS  lock         2 of 2 items passed\n' | $(call signoff_verdict,fault_none)
	! printf 'SIGNOFF PASS frombork_htt: 29 passed\n' | $(call signoff_verdict,fault_other)
	printf 'SIGNOFF PASS fault_pass: 29 passed\n' | $(call signoff_verdict,fault_pass)
	@echo "signoff-verdict-fault: pass"

# The sign-off run of frombork_htt, then the project's own checks of the same layout, each run whatever the
# others gave; the target fails afterwards if any of them failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_CHECKS ?= signoff-timing gate-enables equiv-final bench-sim gate-sim final-scan-sim reports handoff-readback view-compare \
	power-breakdown
signoff_run = { signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) 2>&1 | $(call signoff_verdict,$(2)); } || \
	{ echo "signoff: $(1) did not end in SIGNOFF PASS"; exit 1; }
signoff: gds views
	@mkdir -p build; status=0; \
	( $(call signoff_run,$(SIGNOFF_CONFIG),frombork_htt) ) || status=1; \
	for step in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$step || { status=1; echo "$$step: FAIL"; }; \
	done; \
	exit $$status
