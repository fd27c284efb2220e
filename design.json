{
  "top": "caryatid_lb",
  "files": [
    "rtl/lb_sync.sv",
    "rtl/lb_clock_gate.sv",
    "rtl/lb_clock_mux.sv",
    "rtl/lb_clock_or.sv",
    "rtl/lb_clock_buf.sv",
    "rtl/lb_input_fifo.sv",
    "rtl/lb_port_reset.sv",
    "rtl/lb_config.sv",
    "rtl/lb_packer.sv",
    "rtl/lb_read_engine.sv",
    "rtl/lb_window.sv",
    "rtl/lb_skid.sv",
    "rtl/lb_port.sv",
    "rtl/lb_clock_switch.sv",
    "rtl/lb_clock_root.sv",
    "rtl/lb_sram.sv",
    "rtl/lb_bank.sv",
    "rtl/lb_barrel.sv",
    "rtl/lb_buffer_manager.sv",
    "rtl/caryatid_lb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_isp", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_park", "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "clk_pix0", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix1", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix2", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix3", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix4", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix5", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix6", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_pix7", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix0_n", "active": "low", "sync": false},
    {"port": "rst_pix1_n", "active": "low", "sync": false},
    {"port": "rst_pix2_n", "active": "low", "sync": false},
    {"port": "rst_pix3_n", "active": "low", "sync": false},
    {"port": "rst_pix4_n", "active": "low", "sync": false},
    {"port": "rst_pix5_n", "active": "low", "sync": false},
    {"port": "rst_pix6_n", "active": "low", "sync": false},
    {"port": "rst_pix7_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "caryatid_lb_tb",
    "files": ["tb/caryatid_lb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mode_switch", "+test=reset_core", "+test=reset_pix", "+test=reset_all +verilator+rand+reset+2", "+test=overrun", "+test=frames", "+test=width_change", "+test=edges", "+test=config_after_reset", "+test=park", "+test=stopped_clock"]
  },
  "spec": "doc/interface.rst",
  "model": "model/lb_model.py",
  "macros": ["fakeram_256x128", "lb_port"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/caryatid_lb.sdc"]},
  "goal": {"figure": "bench_window_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
