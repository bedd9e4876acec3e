POWER_RUN ?= build/signoff/frombork_htt
POWER_INSTANCES ?= $(POWER_RUN)/power/instances.tsv
POWER_REPORT ?= $(POWER_RUN)/report.json
POWER_NETLIST ?= build/flow/final.v
POWER_LIMITS ?= signoff/frombork_htt.limits.toml
POWER_REFERENCE ?= runs/power_release_1_5.csv
POWER_OUT ?= build/reports/power_breakdown.txt
POWER_FAULTS ?= build/reports/power_faults
POWER_BREAKDOWN = python3 flow/power_breakdown.py --limits $(POWER_LIMITS) --report $(POWER_REPORT) \
	--netlist $(POWER_NETLIST) --reference $(POWER_REFERENCE)

# release 1.5's sign-off run of the CRC flood layout and that layout's final netlist
POWER_REFERENCE_RUN ?=
POWER_REFERENCE_NETLIST ?=
POWER_REFERENCE_LIMITS ?= $(POWER_LIMITS)
POWER_REFERENCE_LABEL ?= release 1.5 (commit 0f086fe)

.PHONY: power-breakdown power-breakdown-fault power-reference

power-breakdown:
	$(POWER_BREAKDOWN) --instances $(POWER_INSTANCES) --out $(POWER_OUT)

# The breakdown must fail on copies of the instance report without its leakage_w column, with a total_w that
# is not a number and with a line that lost its last field, and pass on the report itself.
power-breakdown-fault:
	@mkdir -p $(POWER_FAULTS)
	cut -f 1-4,6 $(POWER_INSTANCES) > $(POWER_FAULTS)/missing_column.tsv
	! $(POWER_BREAKDOWN) --instances $(POWER_FAULTS)/missing_column.tsv --out $(POWER_FAULTS)/missing_column.txt
	grep -F 'FAIL power breakdown: $(POWER_FAULTS)/missing_column.tsv has no column leakage_w' \
		$(POWER_FAULTS)/missing_column.txt
	sed '1000s/\t[^\t]*$$/\t1.2.3/' $(POWER_INSTANCES) > $(POWER_FAULTS)/bad_number.tsv
	! $(POWER_BREAKDOWN) --instances $(POWER_FAULTS)/bad_number.tsv --out $(POWER_FAULTS)/bad_number.txt
	grep -F "FAIL power breakdown: $(POWER_FAULTS)/bad_number.tsv line 1000: total_w '1.2.3' is not a number" \
		$(POWER_FAULTS)/bad_number.txt
	sed '2000s/\t[^\t]*$$//' $(POWER_INSTANCES) > $(POWER_FAULTS)/short_line.tsv
	! $(POWER_BREAKDOWN) --instances $(POWER_FAULTS)/short_line.tsv --out $(POWER_FAULTS)/short_line.txt
	grep -F 'FAIL power breakdown: $(POWER_FAULTS)/short_line.tsv line 2000 has 5 fields, not 6' \
		$(POWER_FAULTS)/short_line.txt
	$(POWER_BREAKDOWN) --instances $(POWER_INSTANCES) --out $(POWER_FAULTS)/good.txt
	grep -x 'PASS power breakdown' $(POWER_FAULTS)/good.txt

power-reference:
	@test -n "$(POWER_REFERENCE_RUN)" && test -n "$(POWER_REFERENCE_NETLIST)" || \
		{ echo "FAIL power reference: set POWER_REFERENCE_RUN to a sign-off run folder and POWER_REFERENCE_NETLIST to its final netlist"; exit 1; }
	python3 flow/power_breakdown.py --limits $(POWER_REFERENCE_LIMITS) \
		--instances $(POWER_REFERENCE_RUN)/power/instances.tsv --report $(POWER_REFERENCE_RUN)/report.json \
		--netlist $(POWER_REFERENCE_NETLIST) --label "$(POWER_REFERENCE_LABEL)" --write-reference $(POWER_REFERENCE)
