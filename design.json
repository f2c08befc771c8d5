{
  "top": "anchovy_wlb",
  "files": [
    "rtl/sram_log_bank.sv",
    "rtl/sram_hold.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/link_crc16.sv",
    "rtl/link_tx.sv",
    "rtl/link_rx.sv",
    "rtl/rx_fifo.sv",
    "rtl/apb_regs.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/round_robin.sv",
    "rtl/capture.sv",
    "rtl/log_store.sv",
    "rtl/hold_buffer.sv",
    "rtl/rx_dispatch.sv",
    "rtl/compare.sv",
    "rtl/retire.sv",
    "rtl/fault_monitor.sv",
    "rtl/anchovy_wlb.sv"
  ],
  "inc": [],
  "defines": {
    "LOG_BANKS": 8
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "clk_lrx",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_lrx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anchovy_wlb_tb",
    "files": [
      "sim/cells/ICGx2_ASAP7_75t_L.sv",
      "sim/cells/INVx2_ASAP7_75t_L.sv",
      "sim/cells/AO22x2_ASAP7_75t_L.sv",
      "sim/macros/fakeram7_256x256.sv",
      "sim/macros/fakeram7_64x256.sv",
      "model/anchovy_wlb_model_pkg.sv",
      "tb/anchovy_wlb_tb_pkg.sv",
      "tb/axi_master.sv",
      "tb/memory_model.sv",
      "tb/partner_model.sv",
      "tb/apb_driver.sv",
      "tb/scoreboard.sv",
      "tb/anchovy_wlb_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LOG_BANKS": 8
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=bursts +seed=3",
      "+test=order +seed=4",
      "+test=faults +seed=5",
      "+test=timeout +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8",
      "+test=link +seed=9",
      "+test=stress +seed=10",
      "+test=powerup +seed=11 +verilator+rand+reset+2",
      "+test=powerup +reset_order=core +seed=12 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/anchovy_wlb_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
