{
  "top": "pacarana_mp",
  "files": [
    "build/ghz/src/rtl/pmp_clock_mux.sv",
    "build/ghz/src/rtl/pmp_clock_gate.sv",
    "build/ghz/src/rtl/pmp_sync.sv",
    "build/ghz/src/rtl/pmp_reset_sync.sv",
    "build/ghz/src/rtl/pmp_sram_128x64.sv",
    "build/ghz/src/rtl/pmp_sram_64x64.sv",
    "build/ghz/src/rtl/pmp_req_in.sv",
    "build/ghz/src/rtl/pmp_counter_tables.sv",
    "build/ghz/src/rtl/pmp_train.sv",
    "build/ghz/src/rtl/pmp_predict.sv",
    "build/ghz/src/rtl/pmp_order_queue.sv",
    "build/ghz/src/rtl/pmp_tracker.sv",
    "build/ghz/src/rtl/pmp_cmd_out.sv",
    "build/ghz/src/rtl/pmp_data_buffer.sv",
    "build/ghz/src/rtl/pmp_rsp_out.sv",
    "build/ghz/src/rtl/pmp_regs.sv",
    "build/ghz/src/rtl/pmp_ahb_bridge.sv",
    "build/ghz/src/rtl/pacarana_mp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacarana_mp_tb",
    "files": [
      "build/ghz/src/tb/pmp_ref_model.sv",
      "build/ghz/src/tb/pacarana_mp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=workload +memory_cycles=160 +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=idle_gaps +then=lookup_sweep +period_ns=1.0",
      "+test=index_spacing +then=data_first +period_ns=1.0",
      "+test=core_reset +then=ahb_reset_ready +period_ns=1.0",
      "+test=ahb_reset +then=ahb_pipelined +period_ns=1.0",
      "+test=buffer_full +then=train_hold +period_ns=1.0",
      "+test=landing_write +then=cancels +period_ns=1.0",
      "+test=errors +then=stray_answer +period_ns=1.0",
      "+test=count_aliases +then=count_saturation +period_ns=1.0",
      "+test=ahb_slow +period_ns=10.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/ghz/src/tb/pmp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ghz_config.mk",
    "sdc": [
      "constraints/func_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
