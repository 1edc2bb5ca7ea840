{
  "top": "ring_tile",
  "files": [
    "rtl/rms_pkg.sv",
    "rtl/rms_clock_gate.sv",
    "rtl/rms_reserve.sv",
    "rtl/rms_slot.sv",
    "rtl/rms_inject_queue.sv",
    "rtl/rms_eject_queue.sv",
    "rtl/rms_agent_port.sv",
    "rtl/rms_snoop_table.sv",
    "rtl/ring_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pequin_rms_tb",
    "files": ["TOP_RTL_AND_TB"],
    "inc": [],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=mixed", "+test=reserve", "+test=eject_full", "+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rms_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ring_tile.tcl", "sdc": ["constraints/ring_tile/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
