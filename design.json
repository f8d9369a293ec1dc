{
  "top": "efi_slice",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/axil_regs.sv",
    "rtl/frame_control.sv",
    "rtl/ingest.sv",
    "rtl/fft_twiddle.sv",
    "rtl/complex_mult.sv",
    "rtl/fft_lane.sv",
    "rtl/row_fft.sv",
    "rtl/corner_turn.sv",
    "rtl/col_fft.sv",
    "rtl/correction.sv",
    "rtl/stokes.sv",
    "rtl/image_out.sv",
    "rtl/efi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "efi_slice_tb",
    "files": [
      "tb/efi_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=gaps +seed=1",
      "+test=sync +seed=2",
      "+test=tlast +seed=3",
      "+test=stall +seed=4",
      "+test=registers +seed=5",
      "+test=coef +seed=6",
      "+test=mask +seed=7",
      "+test=saturation",
      "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kit.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
