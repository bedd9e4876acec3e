# Spare cell groups of revision 2: the layout stage between resize and detailed placement, and the met1
# blockage and tie route inputs of the route stage

SPARE_STAGE_INPUTS = flow/spares.tcl flow/spares_plan.py flow/backend_load.tcl flow/backend_settings.tcl $(LOAD) \
	$(SETTINGS):floorplan,spares
SPARE_ROUTE_INPUTS = flow/spares_blockages.tcl flow/spares_ties.tcl $(SETTINGS):spares

define spares_stage
	@$(STAGE) 7_spares --out $(B)/7_spares.odb $(B)/scan_off_chain.txt $(B)/reports/spares_plan.txt \
		--in $(SPARE_STAGE_INPUTS) $(CONSTRAINTS) $(B)/7_resize.odb \
		-- $(layout_run) flow/spares.tcl
	@head -4 $(B)/reports/spares_plan.txt
endef
