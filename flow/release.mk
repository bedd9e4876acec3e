# release 1.5 rebuilt from its own commit, and its four final DEFs held to the digests of its release build

RELEASE_COMMIT := 0f086fe29aaef755c0dc535c9b459aa7e1ca6a99
RELEASE_BUILD := build/release_1_5
RELEASE_TREE := $(RELEASE_BUILD)/src
RELEASE_DIGESTS := runs/release_1_5.sha256
RELEASE_FAULTS := $(RELEASE_BUILD)/faults
RELEASE_LAYOUTS := flow=build/flow/final.def crc_force=build/eco/crc_force/final.def \
	spares=build/eco/spares/final.def crc_flood=build/eco/crc_flood/final.def
RELEASE_COMPARE := python3 flow/compare_digests.py --root $(RELEASE_TREE)

.PHONY: release-1.5 release-1.5-compare release-1.5-fault

# The work tree is kept only while it is exactly the release commit with no change and no extra file, and is
# otherwise made again (--force takes over the registration of a tree whose folder was deleted). Its build link
# points to an empty folder beside it, so that every stage runs again on the installed tools.
# The release's make runs one target at a time under nice, because each stage already takes the flow's 8
# threads and the digests depend on that count. Make's own variables and FLOW_BUILD are cleared, so that the
# release's Makefile sets its own.
release-1.5:
	@mkdir -p $(RELEASE_BUILD)
	@if test -f $(RELEASE_TREE)/.git \
		&& test "$$(git -C $(RELEASE_TREE) rev-parse HEAD 2>&1)" = $(RELEASE_COMMIT) \
		&& test -z "$$(git -C $(RELEASE_TREE) status --porcelain 2>&1)"; then \
		echo "work tree $(RELEASE_TREE) is at $(RELEASE_COMMIT), kept"; \
	else \
		rm -rf $(RELEASE_TREE) && git worktree add --force --detach $(RELEASE_TREE) $(RELEASE_COMMIT); \
	fi
	rm -rf $(RELEASE_BUILD)/build
	mkdir -p $(RELEASE_BUILD)/build
	ln -sfn ../build $(RELEASE_TREE)/build
	cd $(RELEASE_TREE) && env -u FLOW_BUILD -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		nice -n 10 make -j 1 eco eco-layout spares-layout flood-layout
	$(RELEASE_COMPARE) --digests $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS)

# the compare alone, on the DEFs that the last release-1.5 built
release-1.5-compare:
	$(RELEASE_COMPARE) --digests $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS)

# On the built DEFs, which must pass first, the compare must fail on a copy of the digest file with the CRC
# flood layout's digest changed in its first digit, and on one without the spares layout's line, each time on
# that layout alone.
release-1.5-fault:
	@mkdir -p $(RELEASE_FAULTS)
	$(RELEASE_COMPARE) --digests $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS) > $(RELEASE_FAULTS)/intact.txt \
		|| { cat $(RELEASE_FAULTS)/intact.txt; false; }
	awk -v OFS='  ' '$$2 == "build/eco/crc_flood/final.def" { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' \
		$(RELEASE_DIGESTS) > $(RELEASE_FAULTS)/changed.sha256
	! cmp -s $(RELEASE_DIGESTS) $(RELEASE_FAULTS)/changed.sha256
	! $(RELEASE_COMPARE) --digests $(RELEASE_FAULTS)/changed.sha256 $(RELEASE_LAYOUTS) > $(RELEASE_FAULTS)/changed.txt
	cat $(RELEASE_FAULTS)/changed.txt
	grep -E '^FAIL crc_flood +build/eco/crc_flood/final.def  [0-9a-f]{64}, recorded [0-9a-f]{64}$$' $(RELEASE_FAULTS)/changed.txt
	grep -Fx '3 passed, 1 failed' $(RELEASE_FAULTS)/changed.txt
	grep -v ' build/eco/spares/final.def$$' $(RELEASE_DIGESTS) > $(RELEASE_FAULTS)/dropped.sha256
	test $$(wc -l < $(RELEASE_FAULTS)/dropped.sha256) -eq 3
	! $(RELEASE_COMPARE) --digests $(RELEASE_FAULTS)/dropped.sha256 $(RELEASE_LAYOUTS) > $(RELEASE_FAULTS)/dropped.txt
	cat $(RELEASE_FAULTS)/dropped.txt
	grep -E '^FAIL spares +build/eco/spares/final.def  no recorded digest$$' $(RELEASE_FAULTS)/dropped.txt
	grep -Fx '3 passed, 1 failed' $(RELEASE_FAULTS)/dropped.txt
