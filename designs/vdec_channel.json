{
  "top": "vdec_channel",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/adc_input.sv",
    "rtl/cable_eq.sv",
    "rtl/sync_sep.sv",
    "rtl/line_lock.sv",
    "rtl/resampler_coef_rom.sv",
    "rtl/resampler.sv",
    "rtl/yc_sep.sv",
    "rtl/carrier_sine_rom.sv",
    "rtl/chroma_demod.sv",
    "rtl/seam_solver.sv",
    "rtl/line_assembly.sv",
    "rtl/chan_regs.sv",
    "rtl/bist_collar.sv",
    "rtl/vdec_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 6.6138,
      "target_ns": 6.6138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vdec_tb",
    "files": ["rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/reg_hub.sv", "rtl/out_fifo.sv", "rtl/out_interleaver.sv", "rtl/bist_ctrl.sv", "rtl/vdec.sv", "tb/vdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "instance": "dut.u_chan0",
    "plusargs": ["+test=workload", "+test=rate", "+test=vreset", "+test=rreset", "+test=regs", "+test=stall", "+test=bist", "+test=lock", "+test=seam", "+test=disable", "+test=exact", "+test=resync"]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdec_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
