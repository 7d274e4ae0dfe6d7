{
  "top": "emsplit",
  "files": [
    "rtl/clock_gate.v",
    "rtl/fma.v",
    "rtl/rcp_table.v",
    "rtl/rcp.v",
    "rtl/gauss_table.v",
    "rtl/gauss.v",
    "rtl/int_to_float.v",
    "rtl/float_to_bin.v",
    "rtl/operand_mux.v",
    "rtl/regfile.v",
    "rtl/fit_rom.v",
    "rtl/seq.v",
    "rtl/bin_sums.v",
    "rtl/moments.v",
    "rtl/cell_buffer.v",
    "rtl/tile_rx.v",
    "rtl/tile_tx.v",
    "rtl/fit_tile.v",
    "rtl/reset_pipe.v",
    "rtl/frame_timer.v",
    "rtl/config_regs.v",
    "rtl/ingress.v",
    "rtl/layer_mem.v",
    "rtl/dispatch.v",
    "rtl/db_pipe.v",
    "rtl/rb_pipe.v",
    "rtl/float_to_fixed.v",
    "rtl/collect.v",
    "rtl/emsplit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04,
      "target_ns": 1.04
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "emsplit_tb",
    "files": [
      "tests/emsplit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/emsplit"
    ],
    "timescale": "1ns/1ps",
    "seconds": 27,
    "plusargs": {
      "workload": "+test=workload +verilator+error+limit+100000",
      "config": "+test=config +verilator+error+limit+100000",
      "backpressure": "+test=backpressure +verilator+error+limit+100000",
      "frame": "+test=frame +verilator+error+limit+100000",
      "reset": "+test=reset +verilator+rand+reset+2 +verilator+seed+5 +verilator+error+limit+100000",
      "degenerate": "+test=degenerate +verilator+error+limit+100000",
      "admission": "+test=admission +verilator+error+limit+100000",
      "random1": "+test=random +seed=1 +verilator+error+limit+100000",
      "random2": "+test=random +seed=2 +verilator+error+limit+100000",
      "random3": "+test=random +seed=3 +verilator+error+limit+100000",
      "order": "+test=order +verilator+error+limit+100000"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram_256x64",
    "fit_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/emsplit/config.mk",
    "sdc": [
      "constraints/emsplit_func.sdc",
      "constraints/emsplit_shift.sdc"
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
