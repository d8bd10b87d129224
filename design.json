{
  "top": "sivash_dcb",
  "files": [
    "rtl/dcb_pkg.sv",
    "rtl/dcb_reset_sync.sv",
    "rtl/dcb_sync.sv",
    "rtl/dcb_clock_gate.sv",
    "rtl/dcb_sram_256x128.sv",
    "rtl/dcb_sram_64x28.sv",
    "rtl/cam.sv",
    "rtl/tracker.sv",
    "rtl/snoop_resp.sv",
    "rtl/bias_walker.sv",
    "rtl/link_if.sv",
    "rtl/wr_buf.sv",
    "rtl/rd_buf.sv",
    "rtl/axi_slave.sv",
    "rtl/fab_xing.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_xing.sv",
    "rtl/sivash_dcb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "clk_fab", "period_ns": 1.778, "target_ns": 1.778},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sivash_dcb_tb",
    "files": ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x28.sv", "tb/dcb_tb_pkg.sv",
              "tb/dcb_axi_master.sv", "tb/dcb_host_model.sv", "tb/dcb_apb_driver.sv",
              "tb/dcb_scoreboard.sv", "tb/sivash_dcb_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=long_round_trip +seed=3",
      "+test=landing_buffer +seed=4",
      "+test=same_line +seed=5",
      "+test=page_walk +seed=6",
      "+test=errors +seed=7",
      "+test=reset_alone +seed=8",
      "+test=reset_minimum +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep +seed=10",
      "+test=reset_minimum +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
