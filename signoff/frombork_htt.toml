include = "signoff/frombork_htt.limits.toml"
design = "design.json"

# clocks of one PLL
related_clocks = [["core_clk", "tx_clk"], ["tx_clk", "tx_clk90"]]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
files = ["model/htt_model.sv", "tb/htt_bench.sv", "tb/htt_link_partner.sv", "tb/htt_hub.sv", "tb/frombork_htt_tb.sv"]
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
scheme = "synchroniser"
from = ["tx_rst_n", "core_rst_n"]
to = ["u_clock_reset.u_txa_reset_sync.first_stage", "u_clock_reset.u_txb_reset_sync.first_stage", "u_clock_reset.u_txa_core_sync.first_stage", "u_clock_reset.u_txb_core_sync.first_stage"]
modes = ["func"]
reason = "reset ports, outside pins, whose state each transmitter reads through two-stage synchronizers on tx_clk and acts on at the next dword boundary"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_late_sync.first_stage"]
modes = ["func"]
reason = "the core reset port, which the transmit links and the release counts take synchronously through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset port, an outside pin, asserted asynchronously and released by a two-stage synchronizer in each clock domain that it clears; the other reset ports clear no register"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rxa_rst_n", "rxb_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are bypassed and the tester drives every reset directly, timed against test_clk like any other tester input"
