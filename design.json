{
  "top": "hazelton_nr",
  "files": [
    "rtl/hnr_pkg.sv",
    "rtl/hazelton_nr.sv",
    "rtl/hnr_blend.sv",
    "rtl/hnr_clock_gate.sv",
    "rtl/hnr_config.sv",
    "rtl/hnr_control.sv",
    "rtl/hnr_detail_rows.sv",
    "rtl/hnr_input.sv",
    "rtl/hnr_lane.sv",
    "rtl/hnr_merge.sv",
    "rtl/hnr_output.sv",
    "rtl/hnr_reduce.sv",
    "rtl/hnr_reset_sync.sv",
    "rtl/hnr_search_rows.sv",
    "rtl/hnr_sram_256x128.sv",
    "rtl/hnr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hazelton_nr_tb",
    "files": [
      "tb/hazelton_nr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +cases=tests/cases/e/",
      "+test=idle +cases=tests/cases/e/",
      "+test=half +cases=tests/cases/e/",
      "+test=quarter +cases=tests/cases/e/",
      "+test=random +seed=1 +cases=tests/cases/e/",
      "+test=random +seed=2 +cases=tests/cases/e/",
      "+test=packets +cases=tests/cases/e/",
      "+test=borders +cases=tests/cases/e/",
      "+test=malformed +cases=tests/cases/e/",
      "+test=reset +cases=tests/cases/e/",
      "+test=strength0 +cases=tests/cases/e/",
      "+test=drain +cases=tests/cases/e/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hnr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hazelton_nr_c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
