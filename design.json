{
  "top": "manadora_cep",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/gray_stepper.sv",
    "rtl/clock_gate.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_512x16.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/sns_if.sv",
    "rtl/ibuf_reader.sv",
    "rtl/est_time.sv",
    "rtl/est_sums.sv",
    "rtl/divider.sv",
    "rtl/history.sv",
    "rtl/bin_index.sv",
    "rtl/match_engine.sv",
    "rtl/pair_unit.sv",
    "rtl/ring_fwd.sv",
    "rtl/flow_ctrl.sv",
    "rtl/drain_ctrl.sv",
    "rtl/cfg_regs.sv",
    "rtl/ring_rx.sv",
    "rtl/ring_tx.sv",
    "rtl/rx_fifo_read.sv",
    "rtl/tx_fifo_write.sv",
    "rtl/manadora_cep.sv"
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
      "tb/manadora_ref.sv",
      "tb/manadora_link.sv",
      "tb/manadora_pins.sv",
      "tb/manadora_tests.sv",
      "tb/tb_manadora_cep.sv"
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
