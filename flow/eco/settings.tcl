# start
# The ECO starts from the released final layout and its chain list.
set eco_start_chains build/flow/scan_chains.txt

# placement
# New cells stand at least this far from every cell of the transmit structures.
set eco_transmit_margin 5.0
# Released met1 wiring within this reach of a new cell is blocked for placement.
set eco_wiring_reach 40.0

# route
# New wires keep this far from the transmit runs' wiring, on its layer and the layers next to it.
set eco_transmit_clearance 1.5
