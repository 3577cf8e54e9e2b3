{
  "top": "jihlava_nfc",
  "files": [
    "rtl/nfc_pkg.sv",
    "rtl/crossing_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_reset.sv",
    "rtl/ahb_regs.sv",
    "rtl/axi_master.sv",
    "rtl/scatter_gather.sv",
    "rtl/sram_64x256.sv",
    "rtl/descriptor_cache.sv",
    "rtl/descriptor_engine.sv",
    "rtl/host_fifo.sv",
    "rtl/crc32_64.sv",
    "rtl/randomizer.sv",
    "rtl/framer_tx.sv",
    "rtl/framer_rx.sv",
    "rtl/sector_framer.sv",
    "rtl/sram_256x64.sv",
    "rtl/page_buffer.sv",
    "rtl/operation_queue.sv",
    "rtl/cycle_generator.sv",
    "rtl/jihlava_nfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jihlava_nfc_tb",
    "files": [
      "tb/jihlava_tb_pkg.sv",
      "tb/host_memory.sv",
      "tb/ahb_firmware.sv",
      "tb/codec_model.sv",
      "tb/phy_nand_model.sv",
      "tb/scoreboard.sv",
      "tb/jihlava_nfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_rate +then=worst_start",
      "+test=paced +then=reset_busy",
      "+test=directed +then=read_bound",
      "+test=errors +then=write_errors",
      "+test=divider +then=reset_active",
      "+test=reset_alone",
      "+test=reset_crossing",
      "+test=reset_data",
      "+test=reset_release +then=reset_writes",
      "+test=ordering +then=reset_reads",
      "+test=stress"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jihlava/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jihlava_nfc_func.sdc",
      "constraints/jihlava_nfc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
