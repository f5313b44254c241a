{
  "top": "torun_ntt",
  "files": [
    "rtl/torun_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/carry_save_tree.sv",
    "rtl/prefix_adder.sv",
    "rtl/final_reduction.sv",
    "rtl/mont_mul.sv",
    "rtl/butterfly.sv",
    "rtl/bank_array.sv",
    "rtl/pass_scheduler.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/point_pipe.sv",
    "rtl/torun_ntt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torun_ntt_tb",
    "files": [
      "tb/models/icg_model.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/torun_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=stalls +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=errors +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=refusals +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=compute_wait +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_packet +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_unload +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_fabric +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_phases +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=throughbus +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=job1024 +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/torun_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "job64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
