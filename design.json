{
  "top": "dbf_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_sp_256x128.sv",
    "rtl/mem_tp_128x64.sv",
    "rtl/mem_sp_64x28.sv",
    "rtl/slice_cfg.sv",
    "rtl/slice_in.sv",
    "rtl/slice_dec_chain.sv",
    "rtl/slice_dec.sv",
    "rtl/slice_seq.sv",
    "rtl/slice_tile_map.sv",
    "rtl/slice_tile.sv",
    "rtl/slice_band.sv",
    "rtl/slice_xpose.sv",
    "rtl/slice_thresh.sv",
    "rtl/slice_filter_gradient.sv",
    "rtl/slice_filter_decide.sv",
    "rtl/slice_filter_sums.sv",
    "rtl/slice_filter_taps.sv",
    "rtl/slice_filter_clip.sv",
    "rtl/slice_filter_lane.sv",
    "rtl/slice_filter.sv",
    "rtl/slice_out.sv",
    "rtl/dbf_slice.sv",
    "rtl/sync_2ff.sv",
    "rtl/top_reset.sv",
    "rtl/top_scan.sv",
    "rtl/top_cmd_fifo.sv",
    "rtl/top_cmd.sv",
    "rtl/top_merge_tap.sv",
    "rtl/top_merge_stage.sv",
    "rtl/top_merge.sv",
    "rtl/top_fbw.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "tb/dbf_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=top_workload",
      "+test=top_alone",
      "+test=top_broadcast +hold=1",
      "+test=top_malformed",
      "+test=top_reset",
      "+test=top_stalls +stall=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/picture.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "models/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "fakeram7_64x28",
      "model": [
        "models/fakeram7_64x28.v"
      ]
    },
    {
      "name": "dbf_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/dbf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_cycles_times_lines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
