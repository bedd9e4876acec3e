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
set eco_transmit_layer_reach 1
set eco_transmit_cell_clearance {}

# extraction
# The technology LEF gives the cut layers no resistance, and the flow's extraction then takes the vias as
# shorts. The ECO's timing sets them to the values of the sign-off extraction (ohms per cut).
set eco_via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
