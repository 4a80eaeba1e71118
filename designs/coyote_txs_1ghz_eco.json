{
  "top": "coyote_txs",
  "files": [
    "build/eco/src/rtl/txs_pkg.sv",
    "build/eco/src/rtl/txs_synchronizer.sv",
    "build/eco/src/rtl/txs_clock_gate.sv",
    "build/eco/src/rtl/txs_sram.sv",
    "build/eco/src/rtl/txs_doorbell_fifo.sv",
    "build/eco/src/rtl/txs_event_ingress.sv",
    "build/eco/src/rtl/txs_config.sv",
    "build/eco/src/rtl/txs_r2t_wait.sv",
    "build/eco/src/rtl/txs_pdu_builder.sv",
    "build/eco/src/rtl/txs_descriptor_fifo.sv",
    "build/eco/src/rtl/txs_eligibility.sv",
    "build/eco/src/rtl/txs_arbiter.sv",
    "build/eco/src/rtl/txs_context_pipe.sv",
    "build/eco/src/rtl/coyote_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "db_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "db_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "build/eco/src/model/txs_ref_model.sv",
      "build/eco/src/tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=reads_beside_builds,stream_beside_acks",
      "+test=core_reset +then=idle_latency",
      "+test=doorbell_reset +then=doorbell_alone,completion_alone",
      "+test=backpressure +then=read_behind_builds",
      "+test=ordering +then=credit_merge,doorbell_merge,completion_beside_update",
      "+test=wrap +then=large_sq_wrap",
      "+test=r2t +then=next_burst_window,empty_h2c_window",
      "+test=config +then=doorbell_dropped,error_flag_order",
      "+test=class_weights +then=zero_credit_rate",
      "+test=qp_reuse +then=doorbell_beside_enable",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/txs_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coyote_txs_1ghz_eco/config.tcl",
    "sdc": [
      "constraints/coyote_txs_1ghz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
