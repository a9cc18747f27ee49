{
  "top": "fowey",
  "files": [
    "rtl/fowey_sync.sv",
    "rtl/fowey_reset_sync.sv",
    "rtl/fowey_clock_gate.sv",
    "rtl/fowey_sram_key.sv",
    "rtl/fowey_sram_route.sv",
    "rtl/fowey_async_fifo.sv",
    "rtl/fowey_port_rx.sv",
    "rtl/fowey_port_tx.sv",
    "rtl/fowey_port.sv",
    "rtl/fowey_input_arbiter.sv",
    "rtl/fowey_bucket_directory.sv",
    "rtl/fowey_slot_compare.sv",
    "rtl/fowey_walk.sv",
    "rtl/fowey_output_control.sv",
    "rtl/fowey_spi_target.sv",
    "rtl/fowey_registers.sv",
    "rtl/fowey_mbist.sv",
    "rtl/fowey_core.sv",
    "rtl/fowey.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fowey_tb",
    "files": [
      "tb/fowey_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=emergency",
      "+test=drops",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_spi_chip",
      "+test=mbist",
      "+test=walk_rate",
      "+test=workload",
      "+test=link_rate",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fowey_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/board.sdc",
      "constraints/func.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
