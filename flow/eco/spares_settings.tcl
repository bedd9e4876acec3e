# start
# The spare cells go onto release 1.3's final layout, the CRC force ECO's, with its chain list.
set eco_start_chains build/eco/crc_force/scan_chains.txt

# route
# Antenna diodes on the changed nets are named as spares.
set eco_diode_prefix spare_diode_

# scan
# The spare registers stay off the chains until a change uses one.
set eco_off_chain {spare_*_reg}
