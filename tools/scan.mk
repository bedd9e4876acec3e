FLOW_BUILD ?= build/flow
SCAN_BUILD ?= build/scan
SCAN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SCAN_NETLIST := $(FLOW_BUILD)/8_place_detail.v
SCAN_CHAINS := $(FLOW_BUILD)/scan_chains.txt
SCAN_OFF_CHAIN :=

scan_poppy = poppy sim --cache $(SCAN_BUILD)/cache --threads 8 --build-threads 8 --timescale 1ns/1ps \
	-DFUNCTIONAL '-DUNIT_DELAY=\#0' -nospecify +incdir+$(SCAN_BUILD) --top scan_shift_tb \
	-v $(SCAN_CELLS)/primitives.v -v $(SCAN_CELLS)/sky130_fd_sc_hd.v \
	$(SCAN_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v

# a run passes when poppy exits 0 and every chain of the chain file passed
scan_verdict = chains=$$(grep -c '^chain ' $(SCAN_CHAINS)); \
	grep -E '^chain [0-9]+, |^[0-9]+ passed, [0-9]+ failed$$' $(1) || true; \
	if [ $$status -eq 0 ] && grep -qx "$$chains passed, 0 failed" $(1); then echo "scan-sim: pass"; \
	else echo "scan-sim: FAIL (poppy exit $$status, see $(1))"; exit 1; fi

.PHONY: scan-sim scan-sim-fault

# the memory model without its per-access messages
$(SCAN_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v: $(SCAN_SRAM)
	@mkdir -p $(SCAN_BUILD)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

scan-sim: netlist $(SCAN_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	tclsh tests/scan/chain_lengths.tcl $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.svh
	@test -z "$(SCAN_OFF_CHAIN)" || { echo "scan-sim: scan flops off the chains, by the layout's list:"; cat $(SCAN_OFF_CHAIN); }
	@status=0; $(scan_poppy) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/shift.log 2>&1 \
		|| status=$$?; $(call scan_verdict,$(SCAN_BUILD)/shift.log)

# The bench must fail on a copy with scan_in[0] and scan_in[1] swapped and chain 11 one flop short: chains 0, 1
# and 11 fail and the others pass.
scan-sim-fault: netlist $(SCAN_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	tclsh tests/scan/chain_lengths.tcl $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.svh
	tclsh tests/scan/damage_netlist.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/damaged.v
	@status=0; $(scan_poppy) $(SCAN_BUILD)/damaged.v tests/scan/scan_shift_tb.sv > $(SCAN_BUILD)/damaged.log 2>&1 \
		|| status=$$?; chains=$$(grep -c '^chain ' $(SCAN_CHAINS)); \
	grep -E '^chain [0-9]+, |^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_BUILD)/damaged.log || true; \
	if [ $$status -ne 0 ] && grep -qx "$$((chains - 3)) passed, 3 failed" $(SCAN_BUILD)/damaged.log \
		&& [ $$(grep -cE '^chain (0|1|11), .*: FAIL' $(SCAN_BUILD)/damaged.log) -eq 3 ]; \
	then echo "scan-sim-fault: the damaged copy fails as it must"; \
	else echo "scan-sim-fault: FAIL, the damaged copy did not fail as expected"; exit 1; fi
