{
  "top": "vsw_top",
  "files": [
    "rtl/common/vsw_pkg.sv",
    "rtl/common/vsw_clock_buf.sv",
    "rtl/common/vsw_clock_gate.sv",
    "rtl/common/vsw_clock_mux.sv",
    "rtl/common/vsw_reset_sync.sv",
    "rtl/common/vsw_sram_64x64.sv",
    "rtl/common/vsw_sync2.sv",
    "rtl/vpair/vsw_banks.sv",
    "rtl/vpair/vsw_clk_div4.sv",
    "rtl/vpair/vsw_cmdout.sv",
    "rtl/vpair/vsw_picker.sv",
    "rtl/vpair/vsw_rdret.sv",
    "rtl/vpair/vsw_rsp.sv",
    "rtl/vpair/vsw_vault.sv",
    "rtl/vpair/vsw_vpair.sv",
    "rtl/vpair/vsw_vpair_cfg.sv",
    "rtl/vpair/vsw_vq.sv",
    "rtl/vpair/vsw_wstore.sv",
    "rtl/top/vsw_ahb_if.sv",
    "rtl/top/vsw_cfg_ctl.sv",
    "rtl/top/vsw_clk_div2.sv",
    "rtl/top/vsw_lnk_rx.sv",
    "rtl/top/vsw_lnk_tx.sv",
    "rtl/top/vsw_rq_xbar.sv",
    "rtl/top/vsw_rs_xbar.sv",
    "rtl/top/vsw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vsw_top_tb",
    "files": [
      "tb/vsw_tb_pkg.sv",
      "tb/vsw_ahb_master.sv",
      "tb/vsw_link_model.sv",
      "tb/vsw_scoreboard.sv",
      "tb/vsw_vault_model.sv",
      "tb/vsw_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=credits",
      "+test=picker",
      "+test=arrival",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=divsync",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vsw_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "vsw_vpair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/vsw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_link_flit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}