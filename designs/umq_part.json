{
  "top": "umq_part",
  "files": [
    "rtl/umq_pkg.sv",
    "rtl/umq_clock_gate.sv",
    "rtl/umq_sram.sv",
    "rtl/umq_part_alloc.sv",
    "rtl/umq_part_list.sv",
    "rtl/umq_part_queue.sv",
    "rtl/umq_part_wbuf.sv",
    "rtl/umq_part_window.sv",
    "rtl/umq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "umq_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/umq_answer_queue.sv",
      "rtl/umq_command.sv",
      "rtl/umq_config.sv",
      "rtl/umq_desc_store.sv",
      "rtl/umq_egress.sv",
      "rtl/umq_free_queue.sv",
      "rtl/umq_gate_control.sv",
      "rtl/umq_hash.sv",
      "rtl/umq_header_ingress.sv",
      "rtl/umq_insert_queue.sv",
      "rtl/umq_post_ingress.sv",
      "rtl/umq_renumber.sv",
      "rtl/umq_reset.sv",
      "rtl/umq_status.sv",
      "rtl/umq_track_table.sv",
      "rtl/umq_wild_select.sv",
      "rtl/umq.sv",
      "model/umq_ref_pkg.sv",
      "tb/umq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=latency",
      "+test=walk",
      "+test=random",
      "+test=full",
      "+test=sequence",
      "+test=config",
      "+test=reset",
      "+test=collide",
      "+test=rate"
    ]
  },
  "spec": "doc/partition_interface.rst",
  "model": "model/umq_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/umq_part/config.mk",
    "sdc": [
      "constraints/umq_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "partition_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
