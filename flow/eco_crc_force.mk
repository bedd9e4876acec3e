# CRC force ECO on the released layout: the patched copy of the sources, and the ECO's stages from the
# released final database

ECO_NAME := crc_force
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_NAME)/$(ECO_NAME).patch
ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)

include flow/eco_compare.mk

.PHONY: eco-patch

# The copy's design.json names the copy's files, so that the ECO's sign-off configuration reads them.
eco-patch:
	@$(STAGE) eco_patch --out $(ECO_SRC)/design.json \
		--in $(ECO_PATCH) $(ECO_SOURCES) \
		-- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model design.json $(ECO_SRC)/ \
		&& patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) \
		&& python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + \"/\"; \
		d[\"files\"] = [p + f for f in d[\"files\"]]; d[\"bench\"][\"files\"] = [p + f for f in d[\"bench\"][\"files\"]]; json.dump(d, open(sys.argv[1], \"w\"), indent=2)" $(ECO_SRC)/design.json $(ECO_SRC)'
