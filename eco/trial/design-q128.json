{
  "top": "tklink",
  "files": [
    "build/q128/trial/src/rtl/tkl_pkg.sv",
    "build/q128/trial/src/rtl/tkl_bank.sv",
    "build/q128/trial/src/rtl/tkl_bank_writer.sv",
    "build/q128/trial/src/rtl/tkl_clock_gate.sv",
    "build/q128/trial/src/rtl/tkl_config.sv",
    "build/q128/trial/src/rtl/tkl_fetch.sv",
    "build/q128/trial/src/rtl/tkl_lane.sv",
    "build/q128/trial/src/rtl/tkl_link_out.sv",
    "build/q128/trial/src/rtl/tkl_log2.sv",
    "build/q128/trial/src/rtl/tkl_ports.sv",
    "build/q128/trial/src/rtl/tkl_rf_128x64.sv",
    "build/q128/trial/src/rtl/tkl_select.sv",
    "build/q128/trial/src/rtl/tkl_sram_256x128.sv",
    "build/q128/trial/src/rtl/tkl_sync.sv",
    "build/q128/trial/src/rtl/tkl_track_queue.sv",
    "build/q128/trial/src/rtl/tklink.sv"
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
      "build/q128/trial/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/q128/trial/cases",
      "+test=workload +stall=8 +seed=1 +cases=build/q128/trial/cases",
      "+test=stall_directed +cases=build/q128/trial/cases",
      "+test=config +cases=build/q128/trial/cases",
      "+test=reset_mid +cases=build/q128/trial/cases",
      "+test=reset_adv_low +cases=build/q128/trial/cases",
      "+test=boundary +cases=build/q128/trial/cases",
      "+test=reuse +cases=build/q128/trial/cases",
      "+test=skew +cases=build/q128/trial/cases",
      "+test=overflow +cases=build/q128/trial/cases",
      "+test=edges +cases=build/q128/trial/cases",
      "+test=transfer,burst,config_first,lost,copy_wait,reset_last,held_buffer,held_edge,settings_corner,boundary_pair,pair_wait,partner_restart,queue_full,settings_return,trial +cases=build/q128/trial/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/q128/trial/src/model/tklink_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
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
