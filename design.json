{
  "top": "ibecc",
  "files": [
    "rtl/ibecc_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/addr_remap.sv",
    "rtl/axi_slave.sv",
    "rtl/burst_split.sv",
    "rtl/chien_forney.sv",
    "rtl/clock_gate.sv",
    "rtl/gf_inv.sv",
    "rtl/gf_mul.sv",
    "rtl/ibecc.sv",
    "rtl/input_skid.sv",
    "rtl/line_remap.sv",
    "rtl/read_output.sv",
    "rtl/read_reorder.sv",
    "rtl/register_ring.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/ribm_solver.sv",
    "rtl/ring_core_regs.sv",
    "rtl/ring_node.sv",
    "rtl/rob_assembler.sv",
    "rtl/rob_desc_queue.sv",
    "rtl/rob_slot_table.sv",
    "rtl/rs_encoder.sv",
    "rtl/sched_request.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/syndrome.sv",
    "rtl/write_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibecc_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "tb/ibecc_tb_pkg.sv",
      "tb/ibecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=partial",
      "+test=narrow_wrap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reset_edges",
      "+test=ring_reset",
      "+test=ring",
      "+test=hazards",
      "+test=latency",
      "+test=round_trip"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibecc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_8_lines",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Error Control Codes for Memories",
      "Error-Correction Techniques for Data Transmission and Storage"
    ]
  }
}
