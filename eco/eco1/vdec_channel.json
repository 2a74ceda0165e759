{
  "top": "vdec_channel",
  "files": [
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/adc_input.sv",
    "build/eco1/src/rtl/cable_eq.sv",
    "build/eco1/src/rtl/sync_sep.sv",
    "build/eco1/src/rtl/line_lock.sv",
    "build/eco1/src/rtl/resampler_coef_rom.sv",
    "build/eco1/src/rtl/resampler.sv",
    "build/eco1/src/rtl/yc_sep.sv",
    "build/eco1/src/rtl/carrier_sine_rom.sv",
    "build/eco1/src/rtl/chroma_demod.sv",
    "build/eco1/src/rtl/seam_solver.sv",
    "build/eco1/src/rtl/line_assembly.sv",
    "build/eco1/src/rtl/chan_regs.sv",
    "build/eco1/src/rtl/bist_collar.sv",
    "build/eco1/src/rtl/vdec_channel.sv"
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
    "files": ["build/eco1/src/rtl/sync_2ff.sv", "build/eco1/src/rtl/reset_sync.sv", "build/eco1/src/rtl/reg_hub.sv", "build/eco1/src/rtl/out_fifo.sv", "build/eco1/src/rtl/out_interleaver.sv", "build/eco1/src/rtl/bist_ctrl.sv", "build/eco1/src/rtl/vdec.sv", "build/eco1/src/tb/vdec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "instance": "dut.u_chan0",
    "plusargs": ["+test=workload", "+test=rate", "+test=vreset", "+test=rreset", "+test=regs", "+test=stall", "+test=bist", "+test=lock", "+test=seam", "+test=disable", "+test=exact", "+test=resync"]
  },
  "spec": "build/eco1/src/doc/plan.rst",
  "model": "build/eco1/src/model",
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
