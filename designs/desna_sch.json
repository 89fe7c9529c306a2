{
  "top": "desna_sch",
  "files": [
    "rtl/common/sch_pkg.sv",
    "rtl/common/sch_clock_gate.sv",
    "rtl/common/sch_reset_sync.sv",
    "rtl/tile/sch_voq_group.sv",
    "rtl/tile/sch_input_row.sv",
    "rtl/tile/sch_accept.sv",
    "rtl/tile/sch_request.sv",
    "rtl/tile/sch_memory_port.sv",
    "rtl/tile/sch_config.sv",
    "rtl/tile/sch_tile.sv",
    "rtl/top/sch_sram.sv",
    "rtl/top/sch_slot_control.sv",
    "rtl/top/sch_arrival_capture.sv",
    "rtl/top/sch_match.sv",
    "rtl/top/sch_result.sv",
    "rtl/top/sch_bus_slave.sv",
    "rtl/top/sch_bist.sv",
    "rtl/top/desna_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "desna_sch_tb",
    "files": [
      "model/sch_model_pkg.sv",
      "tb/desna_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=load30",
      "+test=wake",
      "+test=single",
      "+test=weights",
      "+test=drift",
      "+test=fabric_reset",
      "+test=bus_reset",
      "+test=bist",
      "+test=config",
      "+test=same_word",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sch_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "sch_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/desna_sch/config.mk",
    "sdc": [
      "constraints/desna_sch.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_interval_cycles",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Layered and Hybrid Fair Scheduling (LHFS) Scheme for CICQ Switches",
      "Matrix Model for Input-queued Crossbar Fabric and MM-LQF Scheduling Scheme"
    ]
  }
}