# bench runs in poppy; included by the Makefile, or run alone as make -f tools/sim.mk bench-sim

FLOW_BUILD ?= build/flow
SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 10
SIM_RANDOM_SEED ?= 7
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_DESIGN ?= design.json
SIM_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))' 2>/dev/null \
	|| { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg.sv$$'; })
SIM_BENCH ?= model/htt_model.sv tb/htt_bench.sv tb/htt_link_partner.sv tb/htt_hub.sv tb/frombork_htt_tb.sv

# the runs of the sign-off bench and its second list, as NAME:PLUSARGS
SIM_RUNS ?= workload:+test=workload ordering:+test=ordering,+seed=1 ordering_mix:+test=ordering,+seed=5 \
	config:+test=config,+then=tx_reset_stomp.config_wait local_crc_flood_rule:+test=local,+then=crc_flood_rule \
	insertion:+test=insertion,+then=early_free errors_crc_force:+test=errors,+then=crc_force \
	end_of_chain_crc_flood:+test=end_of_chain,+then=crc_flood.far_link_lost.far_link_lost_hub \
	resets_crc_force:+test=resets,+seed=3,+then=crc_force_resets \
	reset_forward:+test=reset_forward,+then=tx_reset_whole.tx_reset_cut.core_reset_phase \
	reset_claim:+test=reset_claim,+then=replay_order.kept_behind_hub \
	reset_fifo_crc_flood_resets:+test=reset_fifo,+then=crc_flood_resets.link_up_credits.rx_reset_phase \
	model_m1:+test=model_m1 model_m2:+test=model_m2 model_m3:+test=model_m3
SIM_NAMES := $(foreach run,$(SIM_RUNS),$(firstword $(subst :, ,$(run))))

# four-state run from X, and a run from a random two-state start of the design
SIM_XCHECK_RUN ?= +test=resets +seed=2 +then=crc_flood_resets
SIM_RANDOM_RUN ?= +test=resets +seed=4 +then=crc_flood_resets

poppy_sim = poppy sim --cache $(SIM_BUILD)/cache --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--top frombork_htt_tb -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v \
	$(SIM_RTL) $(SIM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SIM_BENCH)

# a run passes when the bench's last line is BENCH PASS and the simulator reports no error
sim_verdict = if tail -n 1 $(SIM_BUILD)/$(1).out | grep -qx 'BENCH PASS' && ! grep -q 'ERROR' $(SIM_BUILD)/$(1).log; \
	then echo "$(1): pass"; echo pass > $(SIM_BUILD)/$(1).result; \
	else echo "$(1): FAIL (see $(SIM_BUILD)/$(1).log)"; echo fail > $(SIM_BUILD)/$(1).result; fi

.PHONY: bench-sim bench-xcheck bench-random $(addprefix bench-sim-,$(SIM_NAMES))

# the memory model without its per-access messages
$(SIM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v: $(SIM_SRAM)
	@mkdir -p $(SIM_BUILD)/cache
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(addprefix bench-sim-,$(SIM_NAMES)): bench-sim-%: $(SIM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@rm -f $(SIM_BUILD)/$*.result
	@$(poppy_sim) $(subst $(comma), ,$(patsubst $*:%,%,$(filter $*:%,$(SIM_RUNS)))) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_BUILD)/$*.log 2>&1 || true
	@grep -v '^poppy' $(SIM_BUILD)/$*.log > $(SIM_BUILD)/$*.out || true
	@$(call sim_verdict,$*)

bench-xcheck: $(SIM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@rm -f $(SIM_BUILD)/xcheck.result
	@$(poppy_sim) $(SIM_XCHECK_RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck.log 2>&1 || true
	@grep -v '^poppy' $(SIM_BUILD)/xcheck.log > $(SIM_BUILD)/xcheck.out || true
	@$(call sim_verdict,xcheck)

bench-random: $(SIM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@rm -f $(SIM_BUILD)/random.result
	@$(poppy_sim) --two-state=random:$(SIM_RANDOM_SEED) --two-state-module frombork_htt $(SIM_RANDOM_RUN) \
		+period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/random.log 2>&1 || true
	@grep -v '^poppy' $(SIM_BUILD)/random.log > $(SIM_BUILD)/random.out || true
	@$(call sim_verdict,random)

bench-sim: $(addprefix bench-sim-,$(SIM_NAMES)) bench-xcheck bench-random
	@passed=$$(cat $(foreach name,$(SIM_NAMES) xcheck random,$(SIM_BUILD)/$(name).result) | grep -c pass); \
	failed=$$(cat $(foreach name,$(SIM_NAMES) xcheck random,$(SIM_BUILD)/$(name).result) | grep -c fail); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

comma := ,

# A gate netlist with the bench: the four-state run from X and the CRC force and CRC flood runs, in the simulator
# at the gate level. GATE_SIM_NETLIST may name the synthesized netlist instead.
GATE_SIM_BUILD ?= build/gate_tb
GATE_SIM_NETLIST ?= $(FLOW_BUILD)/final.v
GATE_SIM_RUNS := errors_crc_force resets_crc_force local_crc_flood_rule end_of_chain_crc_flood reset_fifo_crc_flood_resets
gate_sim = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(GATE_SIM_BUILD) SIM_RTL=$(GATE_SIM_NETLIST)

.PHONY: gate-sim
gate-sim:
	@test -f $(GATE_SIM_NETLIST) || { echo "gate-sim: $(GATE_SIM_NETLIST) is missing"; exit 1; }
	@$(gate_sim) bench-xcheck $(addprefix bench-sim-,$(GATE_SIM_RUNS))
	@test "$$(cat $(foreach name,xcheck $(GATE_SIM_RUNS),$(GATE_SIM_BUILD)/$(name).result) | grep -cx pass)" \
		-eq $(words xcheck $(GATE_SIM_RUNS))
