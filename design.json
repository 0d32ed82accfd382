{
  "top": "tklink",
  "files": [
    "rtl/tkl_pkg.sv",
    "rtl/tkl_bank.sv",
    "rtl/tkl_bank_writer.sv",
    "rtl/tkl_clock_gate.sv",
    "rtl/tkl_config.sv",
    "rtl/tkl_fetch.sv",
    "rtl/tkl_lane.sv",
    "rtl/tkl_link_out.sv",
    "rtl/tkl_log2.sv",
    "rtl/tkl_ports.sv",
    "rtl/tkl_rf_64x64.sv",
    "rtl/tkl_select.sv",
    "rtl/tkl_sram_256x128.sv",
    "rtl/tkl_sync.sv",
    "rtl/tkl_track_queue.sv",
    "rtl/tklink.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tklink_tb",
    "files": [
      "tb/tklink_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +stall=8 +seed=1",
      "+test=stall_directed",
      "+test=config",
      "+test=reset_mid",
      "+test=reset_adv_low",
      "+test=boundary",
      "+test=reuse",
      "+test=skew",
      "+test=overflow",
      "+test=edges",
      "+test=transfer,burst,config_first,lost,copy_wait,reset_last,held_buffer,held_edge,settings_corner,boundary_pair,pair_wait,partner_restart,queue_full,settings_return,queue_128,settings_wrap,discard_drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tklink_model.py",
  "macros": [
    "fakeram_256x128",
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
    "figure": "bench_max_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
