{
  "top": "manadora_cep",
  "files": [
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/gray_stepper.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/sram_tp_256x32.sv",
    "build/eco/src/rtl/sram_sp_512x64.sv",
    "build/eco/src/rtl/sram_tp_512x16.sv",
    "build/eco/src/rtl/sram_tp_512x32.sv",
    "build/eco/src/rtl/sns_if.sv",
    "build/eco/src/rtl/ibuf_reader.sv",
    "build/eco/src/rtl/est_time.sv",
    "build/eco/src/rtl/est_sums.sv",
    "build/eco/src/rtl/divider.sv",
    "build/eco/src/rtl/history.sv",
    "build/eco/src/rtl/bin_index.sv",
    "build/eco/src/rtl/match_engine.sv",
    "build/eco/src/rtl/pair_unit.sv",
    "build/eco/src/rtl/ring_fwd.sv",
    "build/eco/src/rtl/flow_ctrl.sv",
    "build/eco/src/rtl/drain_ctrl.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/ring_rx.sv",
    "build/eco/src/rtl/ring_tx.sv",
    "build/eco/src/rtl/rx_fifo_read.sv",
    "build/eco/src/rtl/tx_fifo_write.sv",
    "build/eco/src/rtl/manadora_cep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_sns",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rxu",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_rxd",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_tx",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sns_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxu_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_manadora_cep",
    "files": [
      "build/eco/src/tb/manadora_ref.sv",
      "build/eco/src/tb/manadora_link.sv",
      "build/eco/src/tb/manadora_pins.sv",
      "build/eco/src/tb/manadora_tests.sv",
      "build/eco/src/tb/tb_manadora_cep.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=clockstops",
      "+test=stops",
      "+test=resets",
      "+test=review",
      "+test=review2",
      "+test=review3",
      "+test=crc",
      "+test=flow",
      "+test=txreset",
      "+test=stopfields"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
