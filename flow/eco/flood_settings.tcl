# start
# CrcFlood goes onto release 1.4's final layout, the spares ECO's, with its chain list.
set eco_start_chains build/eco/spares/scan_chains.txt

# route
# Changed nets keep the transmit compare's reach from every transmit wire and cell, on every routing layer.
set eco_transmit_clearance 10.0
set eco_transmit_layer_reach 3
set eco_transmit_cell_clearance 10.0

# The change is in metal alone, so antenna violations are repaired by jumpers at global route and the route
# stage stops where one is left, instead of inserting a diode.
set eco_antenna_jumpers_only 1

# scan
# The spare registers that the change leaves unused stay off the chains.
set eco_off_chain {spare_*_reg}
