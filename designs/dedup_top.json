{
  "top": "dedup_top",
  "files": [
    "rtl/clock_gate.v",
    "rtl/way_ram.v",
    "rtl/lane_ingest.v",
    "rtl/crc_data_term.v",
    "rtl/crc_state_fold.v",
    "rtl/fingerprint_unit.v",
    "rtl/table_clear.v",
    "rtl/insert_fifo.v",
    "rtl/slice_arbiter.v",
    "rtl/pending_queue.v",
    "rtl/way_compare.v",
    "rtl/slice_decide.v",
    "rtl/insert_stage.v",
    "rtl/dedup_tile.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/reset_pipe.v",
    "rtl/event_counter.v",
    "rtl/slice_port.v",
    "rtl/result_port.v",
    "rtl/reorder_buffer.v",
    "rtl/coalescer.v",
    "rtl/record_ram.v",
    "rtl/record_queue.v",
    "rtl/lane_counters.v",
    "rtl/lane_unit.v",
    "rtl/md_ins_skid.v",
    "rtl/insert_router.v",
    "rtl/record_arbiter.v",
    "rtl/md_rec_port.v",
    "rtl/reg_block.v",
    "rtl/command_sync.v",
    "rtl/dedup_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dedup_tb",
    "files": [
      "tb/dedup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=round_trip",
      "+test=evict",
      "+test=counters",
      "+test=core_reset",
      "+test=reg_reset,reset_both",
      "+test=age_wrap",
      "+test=extent,idle_edge",
      "+test=backpressure",
      "+test=framing,axil",
      "+test=queue_same_way",
      "+test=update_prev_cycle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dedup_model.py",
  "macros": [
    "dedup_tile",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/physical.mk",
    "sdc": [
      "constraints/dedup_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": 250
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
