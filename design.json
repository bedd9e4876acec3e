{
  "top": "frombork_htt",
  "files": [
    "rtl/htt_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/ddr_out_cell.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x32.sv",
    "rtl/order_queue.sv",
    "rtl/rx_phy.sv",
    "rtl/rx_link.sv",
    "rtl/buffer_manager.sv",
    "rtl/fwd_arbiter.sv",
    "rtl/tx_link.sv",
    "rtl/tx_phy.sv",
    "rtl/local_port.sv",
    "rtl/config_regs.sv",
    "rtl/frombork_htt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tx_clk", "period_ns": 5, "target_ns": 5},
    {"port": "tx_clk90", "period_ns": 5, "target_ns": 5},
    {"port": "rxa_clk", "period_ns": 5, "target_ns": 5},
    {"port": "rxb_clk", "period_ns": 5, "target_ns": 5},
    {"port": "test_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "rxa_rst_n", "active": "low", "sync": false},
    {"port": "rxb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "frombork_htt_tb",
    "files": ["model/htt_model.sv", "tb/htt_bench.sv", "tb/htt_link_partner.sv", "tb/htt_hub.sv", "tb/frombork_htt_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ordering +seed=1",
      "+test=ordering +seed=5",
      "+test=config +then=tx_reset_stomp.config_wait",
      "+test=local +then=crc_flood_rule",
      "+test=insertion +then=early_free",
      "+test=errors +then=crc_force",
      "+test=end_of_chain +then=crc_flood.far_link_lost.far_link_lost_hub",
      "+test=resets +seed=3 +verilator+rand+reset+2 +then=crc_force_resets",
      "+test=reset_forward +then=tx_reset_whole.tx_reset_cut.core_reset_phase",
      "+test=reset_claim +then=replay_order.kept_behind_hub",
      "+test=reset_fifo +then=crc_flood_resets.link_up_credits.rx_reset_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/htt_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_link_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
