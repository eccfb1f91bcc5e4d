{
  "top": "mdu_top",
  "files": [
    "build/rev14/src/rtl/mdu_pkg.sv",
    "build/rev14/src/rtl/lib/mdu_clock_gate.sv",
    "build/rev14/src/rtl/lib/mdu_rf_128x64.sv",
    "build/rev14/src/rtl/lib/mdu_sync.sv",
    "build/rev14/src/rtl/lib/mdu_reset_sync.sv",
    "build/rev14/src/rtl/lib/mdu_handshake_sync.sv",
    "build/rev14/src/rtl/lib/mdu_snapshot_sync.sv",
    "build/rev14/src/rtl/lib/mdu_sram_256x64.sv",
    "build/rev14/src/rtl/slice/mdu_slice_tag_age.sv",
    "build/rev14/src/rtl/slice/mdu_slice_sid_table.sv",
    "build/rev14/src/rtl/slice/mdu_slice_window.sv",
    "build/rev14/src/rtl/slice/mdu_slice_forward.sv",
    "build/rev14/src/rtl/slice/mdu_slice_check.sv",
    "build/rev14/src/rtl/slice/mdu_slice_fill.sv",
    "build/rev14/src/rtl/slice/mdu_slice.sv",
    "build/rev14/src/rtl/top/mdu_ahb_regs.sv",
    "build/rev14/src/rtl/top/mdu_tap.sv",
    "build/rev14/src/rtl/top/mdu_mbist.sv",
    "build/rev14/src/rtl/top/mdu_ctrl.sv",
    "build/rev14/src/rtl/top/mdu_lookup.sv",
    "build/rev14/src/rtl/top/mdu_ssit.sv",
    "build/rev14/src/rtl/top/mdu_train.sv",
    "build/rev14/src/rtl/top/mdu_lfst.sv",
    "build/rev14/src/rtl/top/mdu_steer.sv",
    "build/rev14/src/rtl/top/mdu_window_credit.sv",
    "build/rev14/src/rtl/top/mdu_spine_out.sv",
    "build/rev14/src/rtl/top/mdu_spine_in.sv",
    "build/rev14/src/rtl/top/mdu_verdict_fifo.sv",
    "build/rev14/src/rtl/top/mdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "build/rev14/src/tb/mdu_fault_pkg.sv",
      "build/rev14/src/tb/mdu_ref_model.sv",
      "build/rev14/src/tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "MDU_MACRO_FAULTS"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=flush",
      "+test=wrap",
      "+test=window",
      "+test=training",
      "+test=bist_tap",
      "+test=bist_ahb",
      "+test=backpressure",
      "+test=same_cycle",
      "+test=fill +then=train_dis",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev14/src/tb/mdu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "mdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdu_top/design.tcl",
    "sdc": [
      "constraints/mdu_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
