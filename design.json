{
  "top": "dscd",
  "files": [
    "rtl/dscd_pkg.sv",
    "rtl/dscd_dec_pkg.sv",
    "rtl/dscd.sv",
    "rtl/dscd_apb.sv",
    "rtl/dscd_cfg_counters.sv",
    "rtl/dscd_cfg_dest.sv",
    "rtl/dscd_cfg_event.sv",
    "rtl/dscd_cfg_sync.sv",
    "rtl/dscd_clock_gate.sv",
    "rtl/dscd_clock_mux.sv",
    "rtl/dscd_dec_context.sv",
    "rtl/dscd_dec_extract.sv",
    "rtl/dscd_dec_front.sv",
    "rtl/dscd_dec_parse.sv",
    "rtl/dscd_dec_rate.sv",
    "rtl/dscd_dec_reader.sv",
    "rtl/dscd_dec_sequencer.sv",
    "rtl/dscd_dec_setup.sv",
    "rtl/dscd_demux.sv",
    "rtl/dscd_demux_check.sv",
    "rtl/dscd_fifo_ram.sv",
    "rtl/dscd_line_ram.sv",
    "rtl/dscd_occ.sv",
    "rtl/dscd_pix_cdc.sv",
    "rtl/dscd_pix_out.sv",
    "rtl/dscd_rec_above.sv",
    "rtl/dscd_rec_bp.sv",
    "rtl/dscd_rec_dequant.sv",
    "rtl/dscd_rec_ich.sv",
    "rtl/dscd_rec_linebank.sv",
    "rtl/dscd_rec_loop.sv",
    "rtl/dscd_rec_mmap.sv",
    "rtl/dscd_rec_mpp.sv",
    "rtl/dscd_rec_reorder.sv",
    "rtl/dscd_rec_top.sv",
    "rtl/dscd_reformat.sv",
    "rtl/dscd_reorder_ram.sv",
    "rtl/dscd_reset_sync.sv",
    "rtl/dscd_slice_dec.sv",
    "rtl/dscd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pix_clk",
      "period_ns": 1.6835,
      "target_ns": 1.6835
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dscd_tb",
    "files": [
      "tb/dscd_tb.sv",
      "tb/dscd_tb_stream.sv",
      "tb/dscd_tb_pixel.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/k8",
      "tests/cases/thru",
      "tests/cases/fmt8",
      "tests/cases/s16",
      "tests/cases/s12",
      "tests/cases/ich",
      "tests/cases/one",
      "tests/cases/two",
      "tests/cases/three",
      "tests/cases/carry1",
      "tests/cases/lead",
      "tests/cases/ahead",
      "tests/cases/unread",
      "tests/cases/cut",
      "tests/cases/carry",
      "tests/cases/hiqp",
      "tests/cases/range10",
      "tests/cases/rcmax",
      "tests/cases/partial",
      "tests/cases/tail4",
      "tests/cases/tail2",
      "tests/cases/trim",
      "tests/cases/tiny",
      "tests/cases/u_width",
      "tests/cases/u_narrow",
      "tests/cases/u_slice484",
      "tests/cases/u_slice780",
      "tests/cases/u_chunk8",
      "tests/cases/u_slice0",
      "tests/cases/u_height0",
      "tests/cases/u_chunk0",
      "tests/cases/u_width0"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=formats",
      "+test=slices",
      "+test=fewslices",
      "+test=apb",
      "+test=reset_dsc",
      "+test=reset_pix",
      "+test=reset_apb",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=underflow",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_gpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
