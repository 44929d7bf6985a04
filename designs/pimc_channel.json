{
  "top": "pimc_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/acc_bank.sv",
    "rtl/channel/basis_delay.sv",
    "rtl/channel/booth_encode.sv",
    "rtl/channel/booth_product.sv",
    "rtl/channel/canceller.sv",
    "rtl/channel/carry_save_reduce.sv",
    "rtl/channel/channel_clock_gen.sv",
    "rtl/channel/coef_update.sv",
    "rtl/channel/corr_lane.sv",
    "rtl/channel/pimc_channel.sv",
    "rtl/channel/rx_path.sv",
    "rtl/channel/sign_corr_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/regfile_64x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_128x64.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/axil_port.sv",
      "rtl/top/axil_regs.sv",
      "rtl/top/basis_bcast.sv",
      "rtl/top/basis_gen.sv",
      "rtl/top/basis_term.sv",
      "rtl/top/capture_buffer.sv",
      "rtl/top/clock_gen.sv",
      "rtl/top/ls_refine.sv",
      "rtl/top/pimc_top.sv",
      "rtl/top/refine_divider.sv",
      "rtl/top/refine_mac.sv",
      "rtl/top/top_reset.sv",
      "rtl/top/tx_ingress.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=convergence",
      "+test=lags",
      "+test=refine",
      "+test=load_track",
      "+test=gaps",
      "+test=saturation",
      "+test=resets",
      "+test=registers",
      "+test=refine_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pimc_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
