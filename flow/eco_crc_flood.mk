# CRC flood in metal alone on release 1.4's layout: the patched copy of the sources (the CRC force patch, then
# the CRC flood patch), and the ECO's stages from the spares layout's final database

FLOOD_NAME := crc_flood
FLOOD_BUILD := build/eco/$(FLOOD_NAME)
FLOOD_SRC := $(FLOOD_BUILD)/src
FLOOD_PATCH := eco/$(FLOOD_NAME)/$(FLOOD_NAME).patch
FLOOD_SIGNOFF_CONFIG := signoff/frombork_htt_$(FLOOD_NAME).toml

.PHONY: flood-patch flood-synth

# The copy's design.json names the copy's files, so that the ECO's sign-off configuration reads them.
flood-patch: eco-patch
	@$(STAGE) flood_patch --out $(FLOOD_SRC)/design.json \
		--in $(FLOOD_PATCH) $(ECO_PATCH) $(ECO_SOURCES) \
		-- sh -c 'rm -rf $(FLOOD_SRC) && mkdir -p $(FLOOD_SRC) && cp -r rtl tb model design.json $(FLOOD_SRC)/ \
		&& patch -d $(FLOOD_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) \
		&& patch -d $(FLOOD_SRC) -p1 --quiet --no-backup-if-mismatch < $(FLOOD_PATCH) \
		&& python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + \"/\"; \
		d[\"files\"] = [p + f for f in d[\"files\"]]; d[\"bench\"][\"files\"] = [p + f for f in d[\"bench\"][\"files\"]]; d[\"model\"] = p + d[\"model\"]; json.dump(d, open(sys.argv[1], \"w\"), indent=2)" $(FLOOD_SRC)/design.json $(FLOOD_SRC)'

FLOOD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOOD_SRC)/design.json"))["files"]))')

# the project's synthesis on the patched copy, whose netlist is the reference of the equivalence proof and is
# not used in the layout
flood-synth: flood-patch memory-views
	@$(STAGE) flood_synth --out $(FLOOD_BUILD)/synth.v \
		--in tools/synth.tcl $(SETTINGS):general,kit,memories,cells,synthesis $(CONSTRAINTS) $(FLOOD_SRC)/design.json \
		$(FLOOD_RTL) $(B)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		-- $(synth_run) $(FLOOD_BUILD) constraints/flow.sdc $(FLOOD_RTL)
