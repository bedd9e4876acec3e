# Spare cell groups of revision 2: the layout stage between resize and detailed placement, the met1 blockage
# and tie route inputs of the route stage, and the spare check on the routed layout, which is its own start

SPARE_STAGE_INPUTS = flow/spares.tcl flow/spares_plan.py flow/backend_load.tcl flow/backend_settings.tcl $(LOAD) \
	$(SETTINGS):floorplan,spares
SPARE_ROUTE_INPUTS = flow/spares_blockages.tcl flow/spares_ties.tcl $(SETTINGS):spares

define spares_stage
	@$(STAGE) 7_spares --out $(B)/7_spares.odb $(B)/scan_off_chain.txt $(B)/reports/spares_plan.txt \
		--in $(SPARE_STAGE_INPUTS) $(CONSTRAINTS) $(B)/7_resize.odb \
		-- $(layout_run) flow/spares.tcl
	@head -4 $(B)/reports/spares_plan.txt
endef

# The spare check on the routed layout, which is its own start. Its spare list joins the hand-off set.
SPARE_LAYOUT ?= $(B)/final.def
SPARE_REPORTS = $(B)/reports/spares
SPARE_FAULTS = $(B)/spare_faults
SPARE_COMMA := ,
SPARE_CHECK_RUN = python3 flow/check_spares.py --mode revision2 --chains $(B)/scan_chains.txt \
	--lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
HANDOFF_SPARES ?= $(SPARE_REPORTS)/spare_list.txt

.PHONY: spares-check spares-check-fault

spares-check: memory-views $(LAYOUT_READY)
	$(SPARE_CHECK_RUN) --layout $(SPARE_LAYOUT) --out $(SPARE_REPORTS)

handoff: spares-check

# The check must fail on copies of the layout with another net's met1 wire moved across group 00, an input of
# group 00 moved onto a live net, an output of group 01 joined to one, group 02 shifted into link_a_region,
# group 03's register moved to a leaf behind a clock gate, and a component line that cannot be read; on a copy
# of the chain list with spare_04_reg on a chain; and with a reach of 100 um, which 48 groups cannot give.
spare_fault = \
	name=$$(python3 flow/damage_spares.py $(1) $(2) $(SPARE_FAULTS)/$(1).$(3)) && echo "$(1): $$name" && \
	! $(SPARE_CHECK_RUN) $(4) --out $(SPARE_FAULTS)/$(1) > $(SPARE_FAULTS)/$(1).log 2>&1 && \
	grep -E "$(strip $(5))" $(SPARE_FAULTS)/$(1)/check.txt

spares-check-fault: memory-views $(LAYOUT_READY)
	@rm -rf $(SPARE_FAULTS); mkdir -p $(SPARE_FAULTS)
	@$(call spare_fault,met1,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/met1.def,\
		^FAIL spare met1: group 00 .*: met1 of net $$name crosses it)
	@$(call spare_fault,input,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/input.def,\
		^FAIL spare ties: spare_00_nand2_0 A is on $$name$(SPARE_COMMA) not on spare_00_low_0 or spare_00_low_1$$)
	@$(call spare_fault,output,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/output.def,\
		^FAIL spare ties: spare_01_inv_0 Y drives net $$name$(SPARE_COMMA) which has [0-9]+ other pins)
	@$(call spare_fault,link,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/link.def,\
		^FAIL spare places: spare_02_reg at .* is inside link_a_region$$)
	@$(call spare_fault,gated,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/gated.def,\
		^FAIL spare clocks: spare_03_reg CLK on $$name: its input chain passes the clock gate)
	@$(call spare_fault,unread,$(SPARE_LAYOUT),def,--layout $(SPARE_FAULTS)/unread.def,\
		^FAIL spare cell check: .*unread.def:[0-9]+: cannot parse)
	@$(call spare_fault,chain,$(B)/scan_chains.txt,txt,--layout $(SPARE_LAYOUT) --chains $(SPARE_FAULTS)/chain.txt,\
		^FAIL spare chains: the chain list holds spare_04_reg)
	@! $(SPARE_CHECK_RUN) --layout $(SPARE_LAYOUT) --reach 100 --out $(SPARE_FAULTS)/reach > $(SPARE_FAULTS)/reach.log 2>&1
	@grep -E '^FAIL spare reach: [0-9]+ of [0-9]+ logic cells are more than 100 um' $(SPARE_FAULTS)/reach/check.txt
	@rm -f $(SPARE_FAULTS)/*.def
	@echo "spares-check-fault: the check failed on each of the eight faults"
