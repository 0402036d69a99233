{
  "top": "hjp",
  "files": [
    "rtl/hjp_pkg.sv",
    "rtl/hjp.sv",
    "rtl/hjp_alloc.sv",
    "rtl/hjp_batch.sv",
    "rtl/hjp_ctx_store.sv",
    "rtl/hjp_find_first.sv",
    "rtl/hjp_hash_lane.sv",
    "rtl/hjp_ingest.sv",
    "rtl/hjp_issue.sv",
    "rtl/hjp_mbist.sv",
    "rtl/hjp_packer.sv",
    "rtl/hjp_park.sv",
    "rtl/hjp_refetch.sv",
    "rtl/hjp_reg_bridge.sv",
    "rtl/hjp_regs.sv",
    "rtl/hjp_req_arb.sv",
    "rtl/hjp_req_queue.sv",
    "rtl/hjp_reset_sync.sv",
    "rtl/hjp_rsp_pipe.sv",
    "rtl/hjp_sram_128x64.sv",
    "rtl/hjp_sram_256x128.sv",
    "rtl/hjp_sram_256x64.sv",
    "rtl/hjp_sram_64x256.sv",
    "rtl/hjp_sram_port.sv",
    "rtl/hjp_stage.sv",
    "rtl/hjp_sync.sv",
    "rtl/hjp_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hjp_tb",
    "files": [
      "tb/hjp_tb_pkg.sv",
      "tb/hjp_tb_source.sv",
      "tb/hjp_tb_nic.sv",
      "tb/hjp_tb_sink.sv",
      "tb/hjp_tb_reg_master.sv",
      "tb/hjp_tb_tap_master.sv",
      "tb/hjp_tb_monitor.sv",
      "tb/hjp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall",
      "+test=reqready",
      "+test=reqready +seed=2",
      "+test=resets",
      "+test=regs",
      "+test=mbist",
      "+test=mbist +mbist_fault=fakeram7_64x256",
      "+test=batches",
      "+test=hash",
      "+test=reservations"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hjp_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hjp_func.sdc",
      "constraints/hjp_shift.sdc",
      "constraints/hjp_capture.sdc",
      "constraints/hjp_mbist.sdc",
      "constraints/hjp_common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
