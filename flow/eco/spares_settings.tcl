# start
# The spare cells go onto release 1.3's final layout, the CRC force ECO's, with its chain list.
set eco_start_chains build/eco/crc_force/scan_chains.txt

# route
# Rerouted clock leaves and new tie nets keep the transmit compare's reach from every transmit wire and cell,
# on every routing layer.
set eco_transmit_clearance 10.0
set eco_transmit_layer_reach 3
set eco_transmit_cell_clearance 10.0

# Antenna diodes on the changed nets are named as spares.
set eco_diode_prefix spare_diode_

# scan
# The spare registers stay off the chains until a change uses one.
set eco_off_chain {spare_*_reg}
