{
  "top": "dte_channel",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/dte_channel.sv",
    "rtl/dte_channel_ring.sv",
    "rtl/dte_clock_gate.sv",
    "rtl/dte_clock_mux.sv",
    "rtl/dte_core_reset.sv",
    "rtl/dte_line_stage.sv",
    "rtl/dte_read_lane.sv",
    "rtl/dte_read_return.sv",
    "rtl/dte_reset_sync.sv",
    "rtl/dte_secded_decode.sv",
    "rtl/dte_secded_encode.sv",
    "rtl/dte_sequencer.sv",
    "rtl/dte_sync.sv",
    "rtl/dte_transpose.sv",
    "rtl/dte_walker_path.sv",
    "rtl/dte_write_fifo.sv",
    "rtl/dte_write_launch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rd_dqs[0]",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rd_dqs[1]",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rd_dqs[2]",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rd_dqs[3]",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 5,
      "target_ns": 5
    }
  ],
  "reset": {
    "port": "por_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dte_tb",
    "files": [
      "rtl/dte.sv",
      "rtl/dte_clock_forward.sv",
      "rtl/dte_crossbar.sv",
      "rtl/dte_host_port.sv",
      "rtl/dte_lane_launch.sv",
      "rtl/dte_lock_table.sv",
      "rtl/dte_sram_bank.sv",
      "rtl/dte_top_ring.sv",
      "rtl/dte_walker.sv",
      "model/dte_ref_pkg.sv",
      "views/dte_strobe_trim/dte_strobe_trim.sv",
      "views/fakeregfile_128x64/fakeregfile_128x64.sv",
      "tb/dte_tb_pkg.sv",
      "tb/dte_tb_core_die.sv",
      "tb/dte_tb_host.sv",
      "tb/dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=roundtrip +seed=3",
      "+test=lock +seed=4",
      "+test=hosttraffic +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring +seed=8",
      "+test=resets +seed=9",
      "+test=ordering +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dte_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dte_channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
