{
  "top": "basecaller",
  "files": [
    "build/eco/well_count/rtl/bit_sync.sv",
    "build/eco/well_count/rtl/clock_gate.sv",
    "build/eco/well_count/rtl/reset_sync.sv",
    "build/eco/well_count/rtl/sram_256x64.sv",
    "build/eco/well_count/rtl/sram_512x16.sv",
    "build/eco/well_count/rtl/sram_512x64.sv",
    "build/eco/well_count/rtl/acs_lane.sv",
    "build/eco/well_count/rtl/call_output.sv",
    "build/eco/well_count/rtl/carry_save_tree.sv",
    "build/eco/well_count/rtl/config_regs.sv",
    "build/eco/well_count/rtl/decoder_core.sv",
    "build/eco/well_count/rtl/emission_lane.sv",
    "build/eco/well_count/rtl/emission_tables.sv",
    "build/eco/well_count/rtl/flow_minimum.sv",
    "build/eco/well_count/rtl/job_queue.sv",
    "build/eco/well_count/rtl/metric_store.sv",
    "build/eco/well_count/rtl/reg_port_cfg.sv",
    "build/eco/well_count/rtl/reg_port_core.sv",
    "build/eco/well_count/rtl/slot_sequencer.sv",
    "build/eco/well_count/rtl/stream_input.sv",
    "build/eco/well_count/rtl/survivor_writer.sv",
    "build/eco/well_count/rtl/traceback.sv",
    "build/eco/well_count/rtl/traceback_engine.sv",
    "build/eco/well_count/rtl/well_buffers.sv",
    "build/eco/well_count/rtl/basecaller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.47,
      "target_ns": 8.47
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
      "build/eco/well_count/tb/axis_source.sv",
      "build/eco/well_count/tb/axis_sink.sv",
      "build/eco/well_count/tb/reg_master.sv",
      "build/eco/well_count/tb/basecaller_tb.sv"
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
