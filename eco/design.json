{
  "top": "quartz_vsb",
  "files": [
    "build/eco/src/rtl/vsb_axi_mgr.v",
    "build/eco/src/rtl/vsb_axi_skid.v",
    "build/eco/src/rtl/vsb_bank_slice.v",
    "build/eco/src/rtl/vsb_bank_xbar.v",
    "build/eco/src/rtl/vsb_burst_addr.v",
    "build/eco/src/rtl/vsb_cfg_sync.v",
    "build/eco/src/rtl/vsb_clk_gate.v",
    "build/eco/src/rtl/vsb_clk_mux.v",
    "build/eco/src/rtl/vsb_cmd.v",
    "build/eco/src/rtl/vsb_crossing_gate.v",
    "build/eco/src/rtl/vsb_divider.v",
    "build/eco/src/rtl/vsb_drain.v",
    "build/eco/src/rtl/vsb_frame_mgr.v",
    "build/eco/src/rtl/vsb_ingest.v",
    "build/eco/src/rtl/vsb_line_fifo.v",
    "build/eco/src/rtl/vsb_pixel_out.v",
    "build/eco/src/rtl/vsb_rate_tracker.v",
    "build/eco/src/rtl/vsb_refill.v",
    "build/eco/src/rtl/vsb_replay_fifo.v",
    "build/eco/src/rtl/vsb_replay_reader.v",
    "build/eco/src/rtl/vsb_req_ack.v",
    "build/eco/src/rtl/vsb_rst_sync.v",
    "build/eco/src/rtl/vsb_sram_256x128.v",
    "build/eco/src/rtl/vsb_sram_rf128x64.v",
    "build/eco/src/rtl/vsb_sram_rf64x64.v",
    "build/eco/src/rtl/vsb_stage_writer.v",
    "build/eco/src/rtl/vsb_sync.v",
    "build/eco/src/rtl/vsb_toggle_sync.v",
    "build/eco/src/rtl/vsb_xreset.v",
    "build/eco/src/rtl/quartz_vsb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "vid_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "emu_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "emu_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quartz_vsb_tb",
    "files": [
      "build/eco/src/tb/vsb_tb_pkg.sv",
      "build/eco/src/tb/vsb_tb_axi.sv",
      "build/eco/src/tb/vsb_tb_live.sv",
      "build/eco/src/tb/vsb_tb_emu.sv",
      "build/eco/src/tb/vsb_tb_cmd.sv",
      "build/eco/src/tb/quartz_vsb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=subsample",
      "+test=emu_stop +seed=2",
      "+test=config +seed=3",
      "+test=readback",
      "+test=reset_alone",
      "+test=reset_min +seed=4",
      "+test=reset_transfer",
      "+test=axi_reset",
      "+test=dropout",
      "+test=slow_clocks"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vsb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/quartz_vsb_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
