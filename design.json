{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sync.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_sram_128x64.sv",
    "rtl/fbc_sram_256x128.sv",
    "rtl/fbc_sram_256x32.sv",
    "rtl/fbc_sram_256x64.sv",
    "rtl/fbc_iso_clamp.sv",
    "rtl/fbc_pwr_ctrl.sv",
    "rtl/fbc_apb_regs.sv",
    "rtl/fbc_cfg_crossing.sv",
    "rtl/fbc_hdr_cache.sv",
    "rtl/fbc_hdr_writer.sv",
    "rtl/fbc_body_writer.sv",
    "rtl/fbc_axi_master.sv",
    "rtl/fbc_ycocg.sv",
    "rtl/fbc_enc_channel.sv",
    "rtl/fbc_enc_lane.sv",
    "rtl/fbc_enc_arbiter.sv",
    "rtl/fbc_enc.sv",
    "rtl/fbc_inv_ycocg.sv",
    "rtl/fbc_dec_channel.sv",
    "rtl/fbc_dec_lane.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_apb.sv",
      "tb/fbc_tb_axi_mem.sv",
      "tb/fbc_tb_pix.sv",
      "tb/fbc_tb_tex.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=stress", "+test=frontload", "+test=race", "+test=power",
      "+test=resets", "+test=crossing", "+test=errors", "+test=corrupt", "+test=apb",
      "+test=frontload +read_min=10 +read_max=16", "+test=frontload +read_min=54 +read_max=60"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fbc_enc"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fbc_func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
