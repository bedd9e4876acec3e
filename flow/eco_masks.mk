# Mask compare of the CRC flood ECO's GDS against release 1.4's. Any pair of GDS files can be given, with the
# layout targets emptied: make flood-masks MASKS_START_LAYOUT= FLOOD_LAYOUT= MASKS_START_GDS=A FLOOD_GDS=B

MASKS_START_GDS ?= $(SPARES_BUILD)/final.gds
FLOOD_GDS ?= $(FLOOD_BUILD)/final.gds
MASKS_START_LAYOUT ?= spares-gds
FLOOD_LAYOUT ?= flood-gds
MASKS_BUILD ?= $(FLOOD_BUILD)/masks
MASKS_FAULTS = $(MASKS_BUILD)/faults
MASKS_RUN = $(PYTHON_EXE) flow/compare_masks.py --top frombork_htt --threads 8
DAMAGE_GDS = $(PYTHON_EXE) flow/damage_gds.py --top frombork_htt

.PHONY: flood-masks flood-masks-fault flood-masks-mcon

flood-masks: $(MASKS_START_LAYOUT) $(FLOOD_LAYOUT)
	@mkdir -p $(MASKS_BUILD)
	$(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(FLOOD_GDS) --out $(MASKS_BUILD)/compare_masks.txt

# The compare must fail on a copy of the ECO's GDS with a 0.17 um li1 square added clear of all li1, on one with
# a poly square, a box on met1.blockage, which the layer table does not hold, and a second li1 label with another
# name on a pin's label, on one with the top cell renamed, and on a missing and a cut-off file.
flood-masks-fault: $(MASKS_START_LAYOUT) $(FLOOD_LAYOUT)
	@mkdir -p $(MASKS_FAULTS)
	$(DAMAGE_GDS) --gds $(FLOOD_GDS) --li1-square --out $(MASKS_FAULTS)/li1.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/li1.gds --out $(MASKS_FAULTS)/li1.txt \
		> $(MASKS_FAULTS)/li1.log 2>&1
	grep -E '^li1\.drawing +67/20 .* FAIL$$' $(MASKS_FAULTS)/li1.txt
	grep -F 'FAIL li1.drawing 67/20: 1 XOR polygons, 0.0289 um2, 0 texts differ' $(MASKS_FAULTS)/li1.txt
	$(DAMAGE_GDS) --gds $(FLOOD_GDS) --box 66/20 --box 68/10 --label 67/5 --out $(MASKS_FAULTS)/layers.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/layers.gds --out $(MASKS_FAULTS)/layers.txt \
		> $(MASKS_FAULTS)/layers.log 2>&1
	grep -F 'FAIL layer 68/10 in the eco GDS is not in the layer table (1 shapes)' $(MASKS_FAULTS)/layers.txt
	grep -F 'FAIL poly.drawing 66/20: 1 XOR polygons, 0.0289 um2, 0 texts differ' $(MASKS_FAULTS)/layers.txt
	grep -F 'FAIL li1.label 67/5: 0 XOR polygons, 0.0000 um2, 1 texts differ' $(MASKS_FAULTS)/layers.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/layers.txt) -eq 3
	$(DAMAGE_GDS) --gds $(FLOOD_GDS) --rename-top --out $(MASKS_FAULTS)/top_name.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/top_name.gds --out $(MASKS_FAULTS)/top_name.txt \
		> $(MASKS_FAULTS)/top_name.log 2>&1
	grep -F 'top_name.gds has no cell frombork_htt' $(MASKS_FAULTS)/top_name.txt
	rm -f $(MASKS_FAULTS)/missing.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/missing.gds --out $(MASKS_FAULTS)/missing.txt \
		> $(MASKS_FAULTS)/missing.log 2>&1
	grep -F 'missing.gds is missing' $(MASKS_FAULTS)/missing.txt
	head -c 1000000 $(FLOOD_GDS) > $(MASKS_FAULTS)/cut.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/cut.gds --out $(MASKS_FAULTS)/cut.txt \
		> $(MASKS_FAULTS)/cut.log 2>&1
	grep -F 'cut.gds cannot be read: Unexpected end-of-file' $(MASKS_FAULTS)/cut.txt
	rm -f $(MASKS_FAULTS)/*.gds

# The compare must pass on a copy of release 1.4's GDS with the router's mcon via on the Y pin of four spare
# inverters, and fail on the same copy with one more mcon that sticks out of a fifth inverter's Y, or that lies
# on the li1 between the two stages of a spare buffer, which is no pin.
flood-masks-mcon: $(MASKS_START_LAYOUT)
	@mkdir -p $(MASKS_FAULTS)
	$(DAMAGE_GDS) --gds $(MASKS_START_GDS) --mcon-vias 4 --out $(MASKS_FAULTS)/mcon.gds
	$(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/mcon.gds --out $(MASKS_FAULTS)/mcon.txt \
		> $(MASKS_FAULTS)/mcon.log 2>&1
	grep -F 'mcon: 4 new, 0 removed' $(MASKS_FAULTS)/mcon.txt
	grep -F 'new mcons on spare cells: 4 of 4' $(MASKS_FAULTS)/mcon.txt
	$(DAMAGE_GDS) --gds $(MASKS_START_GDS) --mcon-vias 4 --mcon-outside --out $(MASKS_FAULTS)/mcon_outside.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/mcon_outside.gds \
		--out $(MASKS_FAULTS)/mcon_outside.txt > $(MASKS_FAULTS)/mcon_outside.log 2>&1
	grep -E '^li1\.drawing +67/20 .* PASS$$' $(MASKS_FAULTS)/mcon_outside.txt
	grep -E "^FAIL new mcon at .*: li1 enclosure .* outside the start's li1, on spare_04_inv_0 .* Y in part$$" \
		$(MASKS_FAULTS)/mcon_outside.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/mcon_outside.txt) -eq 1
	$(DAMAGE_GDS) --gds $(MASKS_START_GDS) --mcon-vias 4 --mcon-internal --out $(MASKS_FAULTS)/mcon_internal.gds
	! $(MASKS_RUN) --start $(MASKS_START_GDS) --eco $(MASKS_FAULTS)/mcon_internal.gds \
		--out $(MASKS_FAULTS)/mcon_internal.txt > $(MASKS_FAULTS)/mcon_internal.log 2>&1
	grep -E '^FAIL new mcon at .*: on no cell pin, not inside the li1 of exactly one cell pin$$' \
		$(MASKS_FAULTS)/mcon_internal.txt
	test $$(grep -c '^FAIL' $(MASKS_FAULTS)/mcon_internal.txt) -eq 1
	rm -f $(MASKS_FAULTS)/*.gds
