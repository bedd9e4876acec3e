# bench runs in poppy; included by the Makefile, or run alone as make -f tools/sim.mk bench-sim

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
	config:+test=config local:+test=local insertion:+test=insertion errors:+test=errors \
	end_of_chain:+test=end_of_chain resets:+test=resets,+seed=3 reset_forward:+test=reset_forward \
	reset_claim:+test=reset_claim reset_fifo:+test=reset_fifo \
	model_m1:+test=model_m1 model_m2:+test=model_m2 model_m3:+test=model_m3
SIM_NAMES := $(foreach run,$(SIM_RUNS),$(firstword $(subst :, ,$(run))))

# four-state run from X, and a run from a random two-state start of the design
SIM_XCHECK_RUN ?= +test=resets +seed=2
SIM_RANDOM_RUN ?= +test=resets +seed=4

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

# The CRC force ECO's patched copy, with the CRC force runs chained to the released errors and resets runs as in the
# copy's design.json. ECO_SIM_SRC may name a changed copy of it.
ECO_SIM_SRC ?= build/eco/crc_force/src
ECO_SIM_BUILD ?= build/eco/crc_force/tb
ECO_SIM_RUNS := $(subst errors:+test=errors,errors_crc_force:+test=errors$(comma)+then=crc_force,\
	$(subst resets:+test=resets$(comma)+seed=3,resets_crc_force:+test=resets$(comma)+seed=3$(comma)+then=crc_force_resets,\
	$(SIM_RUNS)))
ECO_CRC_RUNS := errors_crc_force resets_crc_force

eco_sim = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(ECO_SIM_BUILD) SIM_DESIGN=$(ECO_SIM_SRC)/design.json \
	SIM_BENCH="$(addprefix $(ECO_SIM_SRC)/,$(SIM_BENCH))" SIM_RUNS="$(ECO_SIM_RUNS)" \
	SIM_XCHECK_RUN="$(SIM_XCHECK_RUN) +then=crc_force_resets" SIM_RANDOM_RUN="$(SIM_RANDOM_RUN) +then=crc_force_resets"

.PHONY: eco-bench-sim eco-crc-sim

eco-bench-sim: eco-patch
	@$(eco_sim) bench-sim

# the CRC force runs alone, for the ECO's mutants
eco-crc-sim:
	@$(eco_sim) $(addprefix bench-sim-,$(ECO_CRC_RUNS))
	@test "$$(cat $(foreach name,$(ECO_CRC_RUNS),$(ECO_SIM_BUILD)/$(name).result) | grep -cx pass)" -eq $(words $(ECO_CRC_RUNS))

# The spares layout's netlist with the CRC force ECO's bench: the four-state run from X and the CRC force
# runs, in the simulator at the gate level.
SPARES_SIM_BUILD ?= build/eco/spares_tb
SPARES_SIM_NETLIST ?= build/eco/spares/final.v
SPARES_GATE_RUNS := $(ECO_CRC_RUNS)
spares_sim = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(SPARES_SIM_BUILD) SIM_RTL=$(SPARES_SIM_NETLIST) \
	SIM_BENCH="$(addprefix $(ECO_SIM_SRC)/,$(SIM_BENCH))" SIM_RUNS="$(ECO_SIM_RUNS)" \
	SIM_XCHECK_RUN="$(SIM_XCHECK_RUN) +then=crc_force_resets"
.PHONY: spares-gate-sim
spares-gate-sim: eco-patch spares-layout
	@$(spares_sim) bench-xcheck $(addprefix bench-sim-,$(SPARES_GATE_RUNS))
	@test "$$(cat $(foreach name,xcheck $(SPARES_GATE_RUNS),$(SPARES_SIM_BUILD)/$(name).result) | grep -cx pass)" \
		-eq $(words xcheck $(SPARES_GATE_RUNS))

# The CRC flood ECO's patched copy, with its runs chained to the released local, end of chain and receive FIFO reset
# runs and the CRC force runs as before, as in the copy's design.json. FLOOD_SIM_SRC may name a changed copy of it.
FLOOD_SIM_SRC ?= build/eco/crc_flood/src
FLOOD_SIM_BUILD ?= build/eco/crc_flood/tb
FLOOD_SIM_RUNS := $(subst local:+test=local,local_crc_flood_rule:+test=local$(comma)+then=crc_flood_rule,\
	$(subst end_of_chain:+test=end_of_chain,end_of_chain_crc_flood:+test=end_of_chain$(comma)+then=crc_flood,\
	$(subst reset_fifo:+test=reset_fifo,reset_fifo_crc_flood_resets:+test=reset_fifo$(comma)+then=crc_flood_resets,\
	$(ECO_SIM_RUNS))))
FLOOD_CRC_RUNS := local_crc_flood_rule end_of_chain_crc_flood reset_fifo_crc_flood_resets

flood_sim = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(FLOOD_SIM_BUILD) \
	SIM_DESIGN=$(FLOOD_SIM_SRC)/design.json SIM_BENCH="$(addprefix $(FLOOD_SIM_SRC)/,$(SIM_BENCH))" \
	SIM_RUNS="$(FLOOD_SIM_RUNS)" SIM_XCHECK_RUN="$(SIM_XCHECK_RUN) +then=crc_flood_resets" \
	SIM_RANDOM_RUN="$(SIM_RANDOM_RUN) +then=crc_flood_resets"

.PHONY: flood-bench-sim flood-crc-sim flood-gate-sim

flood-bench-sim: flood-patch
	@$(flood_sim) bench-sim

# the CRC flood runs alone, for the ECO's mutants
flood-crc-sim:
	@$(flood_sim) $(addprefix bench-sim-,$(FLOOD_CRC_RUNS))
	@test "$$(cat $(foreach name,$(FLOOD_CRC_RUNS),$(FLOOD_SIM_BUILD)/$(name).result) | grep -cx pass)" \
		-eq $(words $(FLOOD_CRC_RUNS))

# A gate netlist of the CRC flood ECO with the copy's bench: the four-state run from X and the CRC flood runs, in the
# simulator at the gate level. FLOOD_SIM_NETLIST may name the patched copy's synthesized netlist instead.
FLOOD_GATE_BUILD ?= build/eco/crc_flood/gate_tb
FLOOD_SIM_NETLIST ?= build/eco/crc_flood/final.v
flood_gate_sim = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(FLOOD_GATE_BUILD) \
	SIM_RTL=$(FLOOD_SIM_NETLIST) SIM_BENCH="$(addprefix $(FLOOD_SIM_SRC)/,$(SIM_BENCH))" SIM_RUNS="$(FLOOD_SIM_RUNS)" \
	SIM_XCHECK_RUN="$(SIM_XCHECK_RUN) +then=crc_flood_resets"
flood-gate-sim: flood-patch
	@test -f $(FLOOD_SIM_NETLIST) || { echo "flood-gate-sim: $(FLOOD_SIM_NETLIST) is missing"; exit 1; }
	@$(flood_gate_sim) bench-xcheck $(addprefix bench-sim-,$(FLOOD_CRC_RUNS))
	@test "$$(cat $(foreach name,xcheck $(FLOOD_CRC_RUNS),$(FLOOD_GATE_BUILD)/$(name).result) | grep -cx pass)" \
		-eq $(words xcheck $(FLOOD_CRC_RUNS))
