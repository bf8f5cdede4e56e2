{
  "top": "pacarana_mp",
  "files": [
    "build/metal/src/rtl/pmp_clock_mux.sv",
    "build/metal/src/rtl/pmp_clock_gate.sv",
    "build/metal/src/rtl/pmp_sync.sv",
    "build/metal/src/rtl/pmp_reset_sync.sv",
    "build/metal/src/rtl/pmp_sram_128x64.sv",
    "build/metal/src/rtl/pmp_sram_64x64.sv",
    "build/metal/src/rtl/pmp_req_in.sv",
    "build/metal/src/rtl/pmp_counter_tables.sv",
    "build/metal/src/rtl/pmp_train.sv",
    "build/metal/src/rtl/pmp_predict.sv",
    "build/metal/src/rtl/pmp_order_queue.sv",
    "build/metal/src/rtl/pmp_tracker.sv",
    "build/metal/src/rtl/pmp_cmd_out.sv",
    "build/metal/src/rtl/pmp_data_buffer.sv",
    "build/metal/src/rtl/pmp_rsp_out.sv",
    "build/metal/src/rtl/pmp_regs.sv",
    "build/metal/src/rtl/pmp_ahb_bridge.sv",
    "build/metal/src/rtl/pacarana_mp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/metal/src/tb/pmp_ref_model.sv",
      "build/metal/src/tb/pacarana_mp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=idle_gaps +then=lookup_sweep",
      "+test=index_spacing +then=data_first",
      "+test=core_reset +then=ahb_reset_ready",
      "+test=ahb_reset +then=ahb_pipelined",
      "+test=buffer_full +then=train_hold",
      "+test=landing_write +then=cancels",
      "+test=errors +then=stray_answer",
      "+test=count_saturation",
      "+test=count_aliases",
      "+test=ahb_slow +period_ns=10.0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/pmp_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
