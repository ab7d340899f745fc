{
  "top": "pangani_prd",
  "files": [
    "rtl/prd_sync.sv",
    "rtl/prd_reset_sync.sv",
    "rtl/prd_clock_gate.sv",
    "rtl/prd_sram_256x32.sv",
    "rtl/prd_input_buffer.sv",
    "rtl/prd_root_store.sv",
    "rtl/prd_kernel_store.sv",
    "rtl/prd_zc_gen.sv",
    "rtl/prd_lane.sv",
    "rtl/prd_transform.sv",
    "rtl/prd_correlator.sv",
    "rtl/prd_accumulator.sv",
    "rtl/prd_detector.sv",
    "rtl/prd_stream_fifo.sv",
    "rtl/prd_stream_in.sv",
    "rtl/prd_reg_port.sv",
    "rtl/prd_regs.sv",
    "rtl/prd_sequencer.sv",
    "rtl/pangani_prd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_stream",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_stream_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pangani_prd_tb",
    "files": [
      "tb/prd_tb_pkg.sv",
      "tb/prd_tb_protocol.sv",
      "tb/pangani_prd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=framing",
      "+test=reset_stream",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=busy_writes",
      "+test=noise",
      "+test=zero_delay",
      "+test=roots",
      "+test=ncs",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
