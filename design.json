{
  "top": "upe",
  "files": [
    "rtl/upe_pkg.sv",
    "rtl/upe.sv",
    "rtl/upe_clock_buffer.sv",
    "rtl/upe_clock_gate.sv",
    "rtl/upe_clocks.sv",
    "rtl/upe_crc32_data.sv",
    "rtl/upe_crc32_rewind.sv",
    "rtl/upe_crc32_state.sv",
    "rtl/upe_ctl.sv",
    "rtl/upe_hdr.sv",
    "rtl/upe_hdr_build.sv",
    "rtl/upe_inp.sv",
    "rtl/upe_lookup.sv",
    "rtl/upe_outp.sv",
    "rtl/upe_reset_sync.sv",
    "rtl/upe_rspq.sv",
    "rtl/upe_rx.sv",
    "rtl/upe_sched.sv",
    "rtl/upe_slots.sv",
    "rtl/upe_sram_context.sv",
    "rtl/upe_sram_packet.sv",
    "rtl/upe_sram_table.sv",
    "rtl/upe_swap.sv",
    "rtl/upe_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upe_tb",
    "files": [
      "tb/upe_tb_pkg.sv",
      "tb/upe_tb_memory.sv",
      "tb/upe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=swap",
      "+test=resets",
      "+test=crc",
      "+test=slots",
      "+test=backpressure",
      "+test=misses",
      "+test=edge",
      "+test=victims",
      "+test=cache",
      "+test=pipeline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/upe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/upe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_mbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
