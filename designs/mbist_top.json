{
  "top": "mbist_top",
  "files": [
    "rtl/common/mbist_pkg.sv",
    "rtl/common/mbist_clock_gate.sv",
    "rtl/common/mbist_sram_256x64.sv",
    "rtl/common/mbist_sram_128x64.sv",
    "rtl/common/mbist_sram_256x32.sv",
    "rtl/tile/mbist_tile_counter.sv",
    "rtl/tile/mbist_algorithm_store.sv",
    "rtl/tile/mbist_generator.sv",
    "rtl/tile/mbist_collar_pipeline.sv",
    "rtl/tile/mbist_collar_256x64.sv",
    "rtl/tile/mbist_collar_128x64.sv",
    "rtl/tile/mbist_collar_256x32.sv",
    "rtl/tile/mbist_fail_fifo.sv",
    "rtl/tile/mbist_link.sv",
    "rtl/tile/mbist_tile_config.sv",
    "rtl/tile/mbist_tile.sv",
    "rtl/common/mbist_sync.sv",
    "rtl/common/mbist_reset_sync.sv",
    "rtl/common/mbist_sram_256x128.sv",
    "rtl/top/mbist_input_buffer.sv",
    "rtl/top/mbist_crossbar_port.sv",
    "rtl/top/mbist_merge_buffer.sv",
    "rtl/top/mbist_capture_bank.sv",
    "rtl/top/mbist_counter.sv",
    "rtl/top/mbist_top_registers.sv",
    "rtl/top/mbist_config_master.sv",
    "rtl/top/mbist_unload_reader.sv",
    "rtl/top/mbist_async_fifo.sv",
    "rtl/top/mbist_command_crossing.sv",
    "rtl/top/mbist_packet_engine.sv",
    "rtl/top/mbist_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bist",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_host",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_bist_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mbist_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/mbist_ref_pkg.sv",
      "tb/mbist_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus_workload",
      "+test=algorithms +gaps",
      "+test=merge +capture_mode",
      "+test=collision",
      "+test=overflow",
      "+test=capture_full",
      "+test=reset_host",
      "+test=reset_host +gaps +seed=2 +host_phase_ns=0.61",
      "+test=reset_bist",
      "+test=reset_bist +gaps +host_phase_ns=3.05",
      "+test=reset_bist +period_ns=0.6 +host_phase_ns=1.3",
      "+test=commands +gaps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mbist_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "mbist_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbist_top/config.mk",
    "sdc": [
      "constraints/mbist_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}