{
  "top": "basecaller",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/acs_lane.sv",
    "rtl/call_output.sv",
    "rtl/carry_save_tree.sv",
    "rtl/config_regs.sv",
    "rtl/decoder_core.sv",
    "rtl/emission_lane.sv",
    "rtl/emission_tables.sv",
    "rtl/flow_minimum.sv",
    "rtl/job_queue.sv",
    "rtl/metric_store.sv",
    "rtl/reg_port_cfg.sv",
    "rtl/reg_port_core.sv",
    "rtl/slot_sequencer.sv",
    "rtl/stream_input.sv",
    "rtl/survivor_writer.sv",
    "rtl/traceback.sv",
    "rtl/traceback_engine.sv",
    "rtl/well_buffers.sv",
    "rtl/basecaller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "basecaller_tb",
    "files": [
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/reg_master.sv",
      "tb/basecaller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed_lengths",
      "+test=length_sweep",
      "+test=traceback_jobs",
      "+test=ties_and_limits",
      "+test=random_backpressure",
      "+test=registers",
      "+test=overflow_and_disable",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=well_count"
    ],
    "defines": [
      "REVISION=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/basecaller_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": 125
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low power reprogrammable DNA basecaller with an efficient HMM accelerator for real time nanopore sequencing"
    ]
  }
}