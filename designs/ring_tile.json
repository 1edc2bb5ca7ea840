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
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pequin_rms_tb",
    "files": [
      "rtl/rms_clock_buffer.sv",
      "rtl/rms_secded_encode.sv",
      "rtl/rms_secded_decode.sv",
      "rtl/rms_sram_256x64.sv",
      "rtl/rms_mbist.sv",
      "rtl/rms_snoop_tracker.sv",
      "rtl/rms_allocator.sv",
      "rtl/rms_directory.sv",
      "rtl/rms_mesh_port.sv",
      "rtl/rms_bridge.sv",
      "rtl/rms_regs.sv",
      "rtl/rms_clock_divider.sv",
      "rtl/pequin_rms.sv",
      "tb/rms_tb_pkg.sv",
      "tb/rms_tb_agents.sv",
      "tb/rms_tb_mesh.sv",
      "tb/rms_tb_axi.sv",
      "tb/rms_ref_model.sv",
      "tb/pequin_rms_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_3",
    "plusargs": [
      "+test=mixed",
      "+test=reserve",
      "+test=same_set",
      "+test=rsp_flood",
      "+test=evict_race",
      "+test=tracker_full",
      "+test=eject_full",
      "+test=ecc",
      "+test=bist",
      "+test=counters",
      "+test=resets",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rms_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ring_tile.tcl",
    "sdc": [
      "constraints/ring_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
