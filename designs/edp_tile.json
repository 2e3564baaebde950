{
  "top": "edp_tile",
  "files": [
    "rtl/edp_sync.sv",
    "rtl/edp_clock_gate.sv",
    "rtl/edp_sram.sv",
    "rtl/edp_ring_node.sv",
    "rtl/edp_status_cross.sv",
    "rtl/tile_compare_exchange.sv",
    "rtl/tile_data_register.sv",
    "rtl/tile_drain.sv",
    "rtl/tile_expert_blocks.sv",
    "rtl/tile_group_sorter.sv",
    "rtl/tile_job_sequence.sv",
    "rtl/tile_memory_port.sv",
    "rtl/tile_merger.sv",
    "rtl/tile_pass_sequencer.sv",
    "rtl/tile_ring.sv",
    "rtl/tile_row_packer.sv",
    "rtl/tile_run_fetch.sv",
    "rtl/tile_run_queue.sv",
    "rtl/tile_stream_select.sv",
    "rtl/edp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "edp_slice_tb",
    "files": [
      "rtl/edp_reset_sync.sv",
      "rtl/spine_control.sv",
      "rtl/spine_counts.sv",
      "rtl/spine_descriptor.sv",
      "rtl/spine_drain_input.sv",
      "rtl/spine_fifo.sv",
      "rtl/spine_gather.sv",
      "rtl/spine_intake.sv",
      "rtl/spine_kept_queue.sv",
      "rtl/spine_merge.sv",
      "rtl/spine_merge2.sv",
      "rtl/spine_ranker.sv",
      "rtl/spine_reset.sv",
      "rtl/spine_ring.sv",
      "rtl/spine_row_pipe.sv",
      "rtl/spine_stream_queue.sv",
      "rtl/edp_spine.sv",
      "rtl/edp_slice.sv",
      "tb/edp_tb_pkg.sv",
      "tb/edp_tb_activation_buffer.sv",
      "tb/edp_tb_tile_harness.sv",
      "tb/edp_slice_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=sort_time",
      "+test=reset_ring",
      "+test=reset_clk",
      "+test=descriptors",
      "+test=run_fetch",
      "+test=hot_expert",
      "+test=corners",
      "+test=registers",
      "+test=pad_keys",
      "+test=dropped_runs",
      "+test=status_reset"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "inc": [],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/edp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edp_tile.mk",
    "sdc": [
      "flow/edp_tile.sdc"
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
