{
  "top": "lahore_sce",
  "files": [
    "rtl/lahore_clock_gate.sv",
    "rtl/lahore_clock_mux.sv",
    "rtl/lahore_sync.sv",
    "rtl/lahore_reset_sync.sv",
    "rtl/lahore_sram_occ.sv",
    "rtl/lahore_sram_feat.sv",
    "rtl/lahore_sram_wgt.sv",
    "rtl/lahore_clkgen.sv",
    "rtl/lahore_regs.sv",
    "rtl/lahore_control.sv",
    "rtl/lahore_loader.sv",
    "rtl/lahore_walker.sv",
    "rtl/lahore_lane.sv",
    "rtl/lahore_issue.sv",
    "rtl/lahore_sequencer.sv",
    "rtl/lahore_array.sv",
    "rtl/lahore_requant.sv",
    "rtl/lahore_outbuf.sv",
    "rtl/lahore_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lahore_sce_tb",
    "files": [
      "tb/lahore_sce_tb_pkg.sv",
      "tb/lahore_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +cases=random_sparse,random_clustered,corners",
      "+test=random +seed=2 +cases=random_dense,full_image,single",
      "+test=corners",
      "+test=extremes",
      "+test=parity",
      "+test=core_reset +seed=3",
      "+test=reg_reset +seed=4",
      "+test=min_reset +seed=5",
      "+test=axi +test_mode=1",
      "+test=pending +seed=6",
      "+test=repeat +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lahore_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Baranov, Design of high-performance digital signal processing systems, chapter 1",
      "Plotnikov, Automated design of digital filtering systems in FPGA and ASIC bases, chapter 2"
    ]
  }
}
