include = "signoff/frombork_htt.limits.toml"
name = "frombork_htt_crc_flood"
design = "build/eco/crc_flood/src/design.json"

# clocks of one PLL
related_clocks = [["core_clk", "tx_clk"], ["tx_clk", "tx_clk90"]]

# CrcFlood and revision 1 in metal alone on release 1.4's layout: the design is the copy with the CRC force
# patch and then the CRC flood patch, whose synthesis is the reference netlist, and the layout is the ECO's.
[files]
synth = "build/eco/crc_flood/synth.v"
def = "build/eco/crc_flood/final.def"
gds = "build/eco/crc_flood/final.gds"

# Only mcon, met1 to met4 and via to via3 change. Every cell keeps its master and place, fill too, and the clock
# tree keeps every sink, since the two registers are spare registers that release 1.4 already clocks. New mcons
# on the used spare outputs carry li1 enclosures, so the layers held here are met5 and via4 alone; the mask
# compare holds every layer below li1 and li1 drawing.
[frozen]
start = "build/eco/spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met5", "via4"]

# Size of the ECO: no cell added, removed, moved or resized. The edit changes 54 nets (24 new, 30 whose pins
# change, 11 of them tie nets) and removes the two tie nets left without loads, counted before the route.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56

# The hub feeds the met5 straps only at their ends on the east and west edges.
[power]
sources.VDD = [
    ["met5", 1.0, 110.88], ["met5", 3169.32, 110.88], ["met5", 1.0, 210.88], ["met5", 3169.32, 210.88],
    ["met5", 1.0, 310.88], ["met5", 3169.32, 310.88], ["met5", 1.0, 410.88], ["met5", 3169.32, 410.88],
    ["met5", 1.0, 510.88], ["met5", 3169.32, 510.88], ["met5", 1.0, 610.88], ["met5", 3169.32, 610.88],
    ["met5", 1.0, 710.88], ["met5", 3169.32, 710.88], ["met5", 1.0, 810.88], ["met5", 3169.32, 810.88],
    ["met5", 1.0, 910.88], ["met5", 3169.32, 910.88], ["met5", 1.0, 1010.88], ["met5", 3169.32, 1010.88],
    ["met5", 1.0, 1110.88], ["met5", 3169.32, 1110.88], ["met5", 1.0, 1210.88], ["met5", 3169.32, 1210.88],
    ["met5", 1.0, 1310.88], ["met5", 3169.32, 1310.88], ["met5", 1.0, 1410.88], ["met5", 3169.32, 1410.88],
]
sources.VSS = [
    ["met5", 1.0, 60.88], ["met5", 3169.32, 60.88], ["met5", 1.0, 160.88], ["met5", 3169.32, 160.88],
    ["met5", 1.0, 260.88], ["met5", 3169.32, 260.88], ["met5", 1.0, 360.88], ["met5", 3169.32, 360.88],
    ["met5", 1.0, 460.88], ["met5", 3169.32, 460.88], ["met5", 1.0, 560.88], ["met5", 3169.32, 560.88],
    ["met5", 1.0, 660.88], ["met5", 3169.32, 660.88], ["met5", 1.0, 760.88], ["met5", 3169.32, 760.88],
    ["met5", 1.0, 860.88], ["met5", 3169.32, 860.88], ["met5", 1.0, 960.88], ["met5", 3169.32, 960.88],
    ["met5", 1.0, 1060.88], ["met5", 3169.32, 1060.88], ["met5", 1.0, 1160.88], ["met5", 3169.32, 1160.88],
    ["met5", 1.0, 1260.88], ["met5", 3169.32, 1260.88], ["met5", 1.0, 1360.88], ["met5", 3169.32, 1360.88],
]

# The bench's own list is full at twelve runs, so the protocol models' counterexamples run as a second list of the
# same bench.
[[extra_bench]]
top = "frombork_htt_tb"
files = ["build/eco/crc_flood/src/model/htt_model.sv", "build/eco/crc_flood/src/tb/htt_bench.sv",
    "build/eco/crc_flood/src/tb/htt_link_partner.sv", "build/eco/crc_flood/src/tb/htt_hub.sv",
    "build/eco/crc_flood/src/tb/frombork_htt_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=model_m1", "+test=model_m2", "+test=model_m3"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the memory's typical view limits address and mask slew to 0.04 ns, which no cell of the library drives; these pins are held to the constraints' limit instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the gates at the scan outputs are put in after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_phy_a.rx_fifo_wr_gray", "u_rx_phy_b.rx_fifo_wr_gray"]
reason = "the receive FIFO's Gray write pointer, one bit changing per write, into two-stage synchronizers in the core"

[[crossing]]
scheme = "qualified"
from = ["u_rx_phy_a.storage", "u_rx_phy_b.storage"]
reason = "FIFO words, read only from slots that the synchronized write pointer has passed, so they are still while read"

[[crossing]]
scheme = "synchroniser"
from = ["rxa_rst_n", "rxb_rst_n", "tx_rst_n"]
to = ["u_clock_reset.u_rxa_down_sync.first_stage", "u_clock_reset.u_rxb_down_sync.first_stage", "u_clock_reset.u_tx_down_sync.first_stage"]
modes = ["func"]
reason = "reset ports, outside pins, whose state the core reads as link down through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["func"]
reason = "reset ports, outside pins, asserted asynchronously and released by a two-stage synchronizer in each clock domain that they clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are bypassed and the tester drives every reset directly, timed against test_clk like any other tester input"
