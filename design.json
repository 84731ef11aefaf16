{
  "top": "alic",
  "files": [
    "rtl/alic.sv",
    "rtl/alignment.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/control_unit.sv",
    "rtl/core_registers.sv",
    "rtl/frame_control.sv",
    "rtl/gated_register.sv",
    "rtl/group_former.sv",
    "rtl/kernel_unit.sv",
    "rtl/lane.sv",
    "rtl/output_stage.sv",
    "rtl/ready_qualifier.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/stall_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/timing_fifo.sv",
    "rtl/transmit_unit.sv",
    "rtl/tx_packer.sv",
    "rtl/window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alic_tb",
    "files": [
      "tb/alic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=4",
      "+test=gaps",
      "+test=bursts,mapper_lag +seed=2",
      "+test=reset_core",
      "+test=reset_core +test_mode=1",
      "+test=reset_ring",
      "+test=ring,retry_order +seed=3",
      "+test=errors,saturated +seed=5",
      "+test=race",
      "+test=rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/alic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alic_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
