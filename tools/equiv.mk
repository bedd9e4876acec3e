FLOW_BUILD ?= build/flow
EQUIV_BUILD ?= build/equiv
EQUIV_FINAL_BUILD ?= build/equiv_final

.PHONY: equiv equiv-final equiv-final-fault

equiv: netlist
	tclsh tools/equiv.tcl -work $(EQUIV_BUILD) -netlist $(FLOW_BUILD)/8_place_detail.v -hints $(FLOW_BUILD)/stages \
		-wall 1800 -- $(RTL_FILES)

# The final netlists are proved without the synthesis stages: after resizing, buffering and the clock tree
# they made the proof of release 1.2 slower (6 to 7 s against 3 to 4 s) and were not needed.
equiv-final: eco
	tclsh tools/equiv.tcl -work $(EQUIV_FINAL_BUILD) -netlist $(FLOW_BUILD)/final.v -hints none -wall 1200 \
		-- $(RTL_FILES)

# A copy with one gate that reads the net turned into its twin (an a22oi into an o22ai, say) must fail, and
# the checker must name that gate. The checker ends such a run without a trace (exit 2) after 8 to 10 minutes.
define equiv_fault
	@mkdir -p $(1)
	tclsh tests/equiv/swap_gate.tcl $(2) $(1)/damaged.v '$(3)' | tee $(1)/swap.txt
	@instance=$$(awk '{print $$2}' $(1)/swap.txt); status=0; \
	tclsh tools/equiv.tcl -work $(1)/run -netlist $(1)/damaged.v -hints none -wall 1200 -- $(4) \
		> $(1)/equiv.log 2>&1 || status=$$?; \
	grep '^equivalence: ' $(1)/equiv.log; \
	if [ $$status -ne 0 ] && grep -q "suspect: $$instance (" $(1)/equiv.log; \
	then echo "$@: the damaged copy fails and $$instance is named"; \
	else echo "$@: FAIL, the damaged copy did not fail at $$instance (exit $$status)"; exit 1; fi
endef

equiv-final-fault: eco
	$(call equiv_fault,$(EQUIV_FINAL_BUILD)_fault,$(FLOW_BUILD)/final.v,u_tx_link_a.stomp_pending,$(RTL_FILES))
