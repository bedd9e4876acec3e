COMPARE_RUN = python3 flow/compare_transmit.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)
COMPARE_REPORTS = $(ECO_BUILD)/reports
COMPARE_FAULTS = $(ECO_BUILD)/compare_faults

.PHONY: eco-compare eco-compare-fault

eco-compare: memory-views
	@mkdir -p $(COMPARE_REPORTS)
	$(COMPARE_RUN) --start $(B)/final.def --eco $(ECO_BUILD)/final.def --out $(COMPARE_REPORTS)/compare_transmit.txt

# The compare must pass on the start layout against itself and fail on copies with one segment of side A's
# forwarded clock run moved by a met3 track, one pin inverter of another size, one output cell moved by a site,
# one more pin on a select net, and one wiring line that cannot be read, each for its own difference.
eco-compare-fault: memory-views
	@mkdir -p $(COMPARE_FAULTS)
	$(COMPARE_RUN) --start $(B)/final.def --eco $(B)/final.def --out $(COMPARE_FAULTS)/same.txt
	awk '/^    - tx_clk90_a_run_net / {run = 1} run && !moved && /^      NEW met3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ \
		{$$5 += 680; moved = 1; $$0 = "      " $$0} run && / ;$$/ {run = 0} {print} END {exit !moved}' \
		$(B)/final.def > $(COMPARE_FAULTS)/run_moved.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/run_moved.def --out $(COMPARE_FAULTS)/run_moved.txt
	grep -E '^net tx_clk90_a_run_net: ROUTED segment met3 .* only in the ECO' $(COMPARE_FAULTS)/run_moved.txt
	sed 's/^\(    - u_tx_phy_b\.g_out\\\[3\\\]\.u_out\.pin_inverter sky130_fd_sc_hd__\)clkinv_4 /\1clkinv_8 /' \
		$(B)/final.def > $(COMPARE_FAULTS)/pin_inverter.def
	! cmp -s $(B)/final.def $(COMPARE_FAULTS)/pin_inverter.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/pin_inverter.def --out $(COMPARE_FAULTS)/pin_inverter.txt
	grep -F 'instance u_tx_phy_b.g_out[3].u_out.pin_inverter: master sky130_fd_sc_hd__clkinv_4 in the start, sky130_fd_sc_hd__clkinv_8 in the ECO' \
		$(COMPARE_FAULTS)/pin_inverter.txt
	awk '$$2 == "u_tx_phy_a.g_out\\[5\\].u_out.out_gate" && $$6 == "(" {$$7 += 460; $$0 = "    " $$0; moved = 1} \
		{print} END {exit !moved}' $(B)/final.def > $(COMPARE_FAULTS)/cell_moved.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/cell_moved.def --out $(COMPARE_FAULTS)/cell_moved.txt
	grep -F 'instance u_tx_phy_a.g_out[5].u_out.out_gate: location' $(COMPARE_FAULTS)/cell_moved.txt
	sed 's/^\(    - tx_clk_b_select_net ( tx_clk_b_select_buffer Y )\)/\1 ( tx_clk_b_complement_lead A )/' \
		$(B)/final.def > $(COMPARE_FAULTS)/select_pin.def
	! cmp -s $(B)/final.def $(COMPARE_FAULTS)/select_pin.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/select_pin.def --out $(COMPARE_FAULTS)/select_pin.txt
	grep -F 'net tx_clk_b_select_net: connection ( tx_clk_b_complement_lead A ) only in the ECO' \
		$(COMPARE_FAULTS)/select_pin.txt
	sed '0,/^      NEW met2 ( /s//      NEW met2 (( /' $(B)/final.def > $(COMPARE_FAULTS)/unreadable.def
	! $(COMPARE_RUN) --start $(B)/final.def --eco $(COMPARE_FAULTS)/unreadable.def --out $(COMPARE_FAULTS)/unreadable.txt \
		> $(COMPARE_FAULTS)/unreadable.log 2>&1
	grep 'FAIL transmit branch compare: .*unreadable.def:[0-9]*: cannot parse' $(COMPARE_FAULTS)/unreadable.log
	rm -f $(COMPARE_FAULTS)/*.def
