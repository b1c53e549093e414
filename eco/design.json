{
  "top": "bagan_spu",
  "files": [
    "rtl/bagan_pkg.sv",
    "rtl/bagan_tile_pkg.sv",
    "rtl/bagan_clock_gate.sv",
    "rtl/bagan_tile.sv",
    "rtl/bagan_tile_adder.sv",
    "rtl/bagan_tile_booth.sv",
    "rtl/bagan_tile_coef.sv",
    "rtl/bagan_tile_mac.sv",
    "rtl/bagan_tile_reduce.sv",
    "rtl/bagan_tile_round.sv",
    "rtl/bagan_tile_window.sv",
    "rtl/bagan_ahb_slave.sv",
    "rtl/bagan_assembler.sv",
    "rtl/bagan_bank_arbiter.sv",
    "rtl/bagan_bank_crossing.sv",
    "rtl/bagan_bank_ram.sv",
    "rtl/bagan_bank_slice.sv",
    "rtl/bagan_broadcast.sv",
    "rtl/bagan_cfg_crossing.sv",
    "rtl/bagan_core_reset.sv",
    "rtl/bagan_event_crossing.sv",
    "rtl/bagan_gather.sv",
    "rtl/bagan_hold.sv",
    "rtl/bagan_host.sv",
    "build/eco/src/rtl/bagan_host_registers.sv",
    "rtl/bagan_host_reset.sv",
    "rtl/bagan_input_check.sv",
    "rtl/bagan_loader.sv",
    "rtl/bagan_loader_control.sv",
    "rtl/bagan_pool_ram.sv",
    "rtl/bagan_spu.sv",
    "rtl/bagan_stream_in.sv",
    "rtl/bagan_stream_out.sv",
    "rtl/bagan_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bagan_tb",
    "files": [
      "build/eco/src/tb/bagan_tb_pkg.sv",
      "build/eco/src/tb/bagan_tb.sv",
      "build/eco/src/tb/bagan_tb_host.sv",
      "build/eco/src/tb/bagan_tb_bus.sv",
      "tb/bagan_tb_input_rules.sv",
      "tb/bagan_tb_protocol.sv",
      "tb/bagan_tb_sink.sv",
      "tb/bagan_tb_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=2",
      "+test=fab_reset +seed=3",
      "+test=both_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=malformed",
      "+test=narrow",
      "+test=host +seed=5",
      "+test=ahb_reset +seed=6",
      "+test=err_mode +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bagan_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "bagan_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bagan_spu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
