{
  "top": "sargasso_mje",
  "files": [
    "build/eco_counters/rtl/mje_pkg.sv",
    "build/eco_counters/rtl/mje_apb.sv",
    "build/eco_counters/rtl/mje_apb_port.sv",
    "build/eco_counters/rtl/mje_bank.sv",
    "build/eco_counters/rtl/mje_bank_lookup_forward.sv",
    "build/eco_counters/rtl/mje_bank_plru.sv",
    "build/eco_counters/rtl/mje_bank_poison.sv",
    "build/eco_counters/rtl/mje_bank_queue.sv",
    "build/eco_counters/rtl/mje_clock_gate.sv",
    "build/eco_counters/rtl/mje_crc32c.sv",
    "build/eco_counters/rtl/mje_dirty.sv",
    "build/eco_counters/rtl/mje_dirty_file.sv",
    "build/eco_counters/rtl/mje_dirty_queue.sv",
    "build/eco_counters/rtl/mje_dirty_search.sv",
    "build/eco_counters/rtl/mje_evict_merge.sv",
    "build/eco_counters/rtl/mje_journal.sv",
    "build/eco_counters/rtl/mje_journal_buffers.sv",
    "build/eco_counters/rtl/mje_journal_packer.sv",
    "build/eco_counters/rtl/mje_journal_stream.sv",
    "build/eco_counters/rtl/mje_lookup_port.sv",
    "build/eco_counters/rtl/mje_regs.sv",
    "build/eco_counters/rtl/mje_regs_counters.sv",
    "build/eco_counters/rtl/mje_reply_xbar.sv",
    "build/eco_counters/rtl/mje_request_xbar.sv",
    "build/eco_counters/rtl/mje_reset_sync.sv",
    "build/eco_counters/rtl/mje_reset_tree.sv",
    "build/eco_counters/rtl/mje_rf_128x64.sv",
    "build/eco_counters/rtl/mje_secded_decode.sv",
    "build/eco_counters/rtl/mje_secded_encode.sv",
    "build/eco_counters/rtl/mje_spine_evict_fifo.sv",
    "build/eco_counters/rtl/mje_spine_order.sv",
    "build/eco_counters/rtl/mje_sram_256x128.sv",
    "build/eco_counters/rtl/mje_sram_256x64.sv",
    "build/eco_counters/rtl/mje_station_reply.sv",
    "build/eco_counters/rtl/mje_station_request.sv",
    "build/eco_counters/rtl/mje_sync.sv",
    "build/eco_counters/rtl/mje_update_port.sv",
    "build/eco_counters/rtl/sargasso_mje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mje_tb",
    "files": [
      "build/eco_counters/tb/mje_tb_pkg.sv",
      "build/eco_counters/tb/mje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/set_sequence_updates.hex",
      "tests/cases/set_sequence_evictions.hex",
      "tests/cases/set_sequence_lookups.hex",
      "tests/cases/set_sequence_ways.hex",
      "tests/cases/set_sequence_dirty.hex",
      "tests/cases/set_sequence_page.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=latency",
      "+test=order",
      "+test=sets",
      "+test=ecc",
      "+test=journal",
      "+test=writeback",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=apb",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mje_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "mje_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sargasso_mje/setup.tcl",
    "sdc": [
      "constraints/sargasso_mje.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
