{
  "top": "merger",
  "files": [
    "rtl/merger_pkg.sv",
    "rtl/merger_reset_sync.sv",
    "rtl/merger_sync.sv",
    "rtl/merger_clock_gate.sv",
    "rtl/merger_spare_group.sv",
    "rtl/merger_link_rx.sv",
    "rtl/merger_age_clock.sv",
    "rtl/merger_deskew_fifo.sv",
    "rtl/merger_vote.sv",
    "rtl/merger_aligner.sv",
    "rtl/merger_forward.sv",
    "rtl/merger_ahb_bridge.sv",
    "rtl/merger_regfile.sv",
    "rtl/merger_allocator.sv",
    "rtl/merger_station_regs.sv",
    "rtl/merger_lane.sv",
    "rtl/merger_zone_select.sv",
    "rtl/merger_station.sv",
    "rtl/merger_sram.sv",
    "rtl/merger_bank.sv",
    "rtl/merger_readout.sv",
    "rtl/merger_back.sv",
    "rtl/merger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_link",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merger_tb",
    "files": [
      "model/merger_model.sv",
      "tb/merger_tb.sv",
      "tb/merger_props.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=linkfaults",
      "+test=stop",
      "+test=mask",
      "+test=skew",
      "+test=acquire",
      "+test=delay",
      "+test=resets",
      "+test=ahbresets",
      "+test=registers",
      "+test=randomstart +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/merger_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
