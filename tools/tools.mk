SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
OPENROAD := openroad

synth_run = $(SYNTH) tools/synth.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_run = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -exit
openroad_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash

# the design tools and the sign-off command come with the machine; a missing one fails the run
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) $(OPENROAD) signoff verilator; do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
