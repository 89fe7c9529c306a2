{
  "top": "sch_tile",
  "files": [
    "rtl/common/sch_pkg.sv",
    "rtl/common/sch_clock_gate.sv",
    "rtl/tile/sch_voq_group.sv",
    "rtl/tile/sch_input_row.sv",
    "rtl/tile/sch_accept.sv",
    "rtl/tile/sch_request.sv",
    "rtl/tile/sch_memory_port.sv",
    "rtl/tile/sch_config.sv",
    "rtl/tile/sch_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "desna_sch_tb",
    "files": [
      "rtl/common/sch_reset_sync.sv",
      "rtl/top/sch_sram.sv",
      "rtl/top/sch_slot_control.sv",
      "rtl/top/sch_arrival_capture.sv",
      "rtl/top/sch_match.sv",
      "rtl/top/sch_result.sv",
      "rtl/top/sch_bus_slave.sv",
      "rtl/top/sch_bist.sv",
      "rtl/top/desna_sch.sv",
      "model/sch_model_pkg.sv",
      "tb/desna_sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_tile/config.mk",
    "sdc": [
      "constraints/sch_tile.func.sdc"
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