{
  "top": "bsu",
  "files": [
    "rtl/bsu_clock_gate.sv",
    "rtl/bsu_sync.sv",
    "rtl/bsu_reset_sync.sv",
    "rtl/bsu_bank_ram.sv",
    "rtl/bsu_kernel_ram.sv",
    "rtl/bsu_raw_ram.sv",
    "rtl/bsu_adder.sv",
    "rtl/bsu_pulse_delay.sv",
    "rtl/bsu_status_counter.sv",
    "rtl/bsu_handshake_source.sv",
    "rtl/bsu_handshake_sink.sv",
    "rtl/bsu_input.sv",
    "rtl/bsu_seed_detect.sv",
    "rtl/bsu_raw_ring.sv",
    "rtl/bsu_correction.sv",
    "rtl/bsu_scheduler.sv",
    "rtl/bsu_kernel_store.sv",
    "rtl/bsu_lane.sv",
    "rtl/bsu_lane_array.sv",
    "rtl/bsu_rotation.sv",
    "rtl/bsu_bank.sv",
    "rtl/bsu_bank_array.sv",
    "rtl/bsu_ring_node.sv",
    "rtl/bsu_ring_registers.sv",
    "rtl/bsu_control_core.sv",
    "rtl/bsu_control.sv",
    "rtl/bsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "bsu_tb",
    "files": [
      "model/bsu_model_pkg.sv",
      "tb/bsu_tb_pkg.sv",
      "tb/bsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=columns",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshakes +seed=1",
      "+test=handshakes +seed=2",
      "+test=bloom"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bsu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bsu_flow.sdc",
      "constraints/bsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
