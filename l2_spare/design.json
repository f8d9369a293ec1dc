{
  "top": "efi_slice",
  "files": [
    "build/efi_slice_l2_spare/src/rtl/reset_sync.sv",
    "build/efi_slice_l2_spare/src/rtl/clock_gate.sv",
    "build/efi_slice_l2_spare/src/rtl/clock_buffer.sv",
    "build/efi_slice_l2_spare/src/rtl/clock_mux.sv",
    "build/efi_slice_l2_spare/src/rtl/clock_reset.sv",
    "build/efi_slice_l2_spare/src/rtl/ctrl_view.sv",
    "build/efi_slice_l2_spare/src/rtl/sram_256x64.sv",
    "build/efi_slice_l2_spare/src/rtl/sram_256x128.sv",
    "build/efi_slice_l2_spare/src/rtl/sram_256x256.sv",
    "build/efi_slice_l2_spare/src/rtl/metal_revision.sv",
    "build/efi_slice_l2_spare/src/rtl/axil_regs.sv",
    "build/efi_slice_l2_spare/src/rtl/frame_control.sv",
    "build/efi_slice_l2_spare/src/rtl/ingest.sv",
    "build/efi_slice_l2_spare/src/rtl/fft_twiddle.sv",
    "build/efi_slice_l2_spare/src/rtl/complex_mult.sv",
    "build/efi_slice_l2_spare/src/rtl/fft_lane.sv",
    "build/efi_slice_l2_spare/src/rtl/row_fft.sv",
    "build/efi_slice_l2_spare/src/rtl/corner_turn.sv",
    "build/efi_slice_l2_spare/src/rtl/col_fft.sv",
    "build/efi_slice_l2_spare/src/rtl/correction.sv",
    "build/efi_slice_l2_spare/src/rtl/stokes.sv",
    "build/efi_slice_l2_spare/src/rtl/image_out.sv",
    "build/efi_slice_l2_spare/src/rtl/efi_slice.sv"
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
      "build/efi_slice_l2_spare/src/tb/efi_slice_tb.sv"
    ],
    "inc": [
      "build/efi_slice_l2_spare/src/tb"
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
      "+test=core_reset,crossing +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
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
