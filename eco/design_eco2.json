{
  "top": "xtc",
  "files": [
    "build/xtc_eco2/src/rtl/xtc.v",
    "build/xtc_eco2/src/rtl/xtc_pktdec.v",
    "build/xtc_eco2/src/rtl/xtc_phase.v",
    "build/xtc_eco2/src/rtl/xtc_linebuf.v",
    "build/xtc_eco2/src/rtl/xtc_winrf.v",
    "build/xtc_eco2/src/rtl/xtc_mac.v",
    "build/xtc_eco2/src/rtl/xtc_csmul.v",
    "build/xtc_eco2/src/rtl/xtc_csa_tree.v",
    "build/xtc_eco2/src/rtl/xtc_cdiff.v",
    "build/xtc_eco2/src/rtl/xtc_rst.v",
    "build/xtc_eco2/src/rtl/xtc_cg.v",
    "build/xtc_eco2/src/rtl/xtc_sram_256x64.v",
    "build/xtc_eco2/src/rtl/xtc_sram_256x48.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.172,
      "target_ns": 6.172
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "build/xtc_eco2/src/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/xtc_eco2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=gaps +then=ctrl,pending",
      "+case=reset +then=ctrl_reset,pending_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+case=frame_h +then=lines,ctrl_flush,pending_armed",
      "+case=coef_race +then=blanking,pending_last +verilator+rand+reset+2 +verilator+seed+5",
      "+case=coef_race +then=reset_min,ctrl_capture,pending_capture +mode=capture +verilator+rand+reset+2 +verilator+seed+13",
      "+case=reset_min +then=packets,pending_cut +verilator+rand+reset+2 +verilator+seed+7",
      "+case=tapmap",
      "+case=workload +jitter=1",
      "+case=lines +then=ctrl,pending +jitter=2",
      "+case=reset_min +then=reset,pending_reset +jitter=3 +verilator+rand+reset+2 +verilator+seed+11",
      "+case=blanking +then=ctrl_flush,pending_armed,pending_cut,pending_last +jitter=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/xtc_eco2/src/model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc/setup.tcl",
    "sdc": [
      "constraints/xtc_func.sdc"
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
