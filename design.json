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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/dcb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
