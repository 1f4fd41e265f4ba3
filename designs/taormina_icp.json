{
  "top": "taormina_icp",
  "files": [
    "rtl/icp_pkg.sv",
    "rtl/icp_sync.sv",
    "rtl/icp_reset_sync.sv",
    "rtl/icp_clock_gate.sv",
    "rtl/icp_vc_ram.sv",
    "rtl/icp_replay_ram.sv",
    "rtl/icp_rx_capture.sv",
    "rtl/icp_rx_framer.sv",
    "rtl/icp_rx_fifo.sv",
    "rtl/icp_rx_crc.sv",
    "rtl/icp_rx_check.sv",
    "rtl/icp_vc_queues.sv",
    "rtl/icp_vc_buffer.sv",
    "rtl/icp_rx_path.sv",
    "rtl/icp_tx_buffer.sv",
    "rtl/icp_tx_crc.sv",
    "rtl/icp_tx_path.sv",
    "rtl/icp_link_ctrl.sv",
    "rtl/icp_port_regs.sv",
    "rtl/icp_port.sv",
    "rtl/icp_ahb.sv",
    "rtl/icp_alloc.sv",
    "rtl/icp_credit.sv",
    "rtl/icp_csr_master.sv",
    "rtl/icp_drain.sv",
    "rtl/icp_eject.sv",
    "rtl/icp_fabric_fifo.sv",
    "rtl/icp_fabric_in.sv",
    "rtl/icp_fabric_out.sv",
    "rtl/icp_fifo_ram.sv",
    "rtl/icp_gate_enable.sv",
    "rtl/icp_inject.sv",
    "rtl/icp_regs.sv",
    "rtl/icp_route_bank.sv",
    "rtl/icp_route_ram.sv",
    "rtl/icp_route_table.sv",
    "rtl/icp_secded.sv",
    "rtl/icp_xbar.sv",
    "rtl/taormina_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
    },
    {
      "port": "fclk",
      "period_ns": 0.9523,
      "target_ns": 0.9523
    },
    {
      "port": "phy0_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy1_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy2_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy3_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy4_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy5_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy6_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    },
    {
      "port": "phy7_rxclk",
      "period_ns": 0.9031,
      "target_ns": 0.9031
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy7_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "taormina_icp_tb",
    "files": [
      "tb/icp_ref_pkg.sv",
      "tb/icp_scoreboard.sv",
      "tb/icp_link_partner.sv",
      "tb/icp_ahb_master.sv",
      "tb/icp_fabric_source.sv",
      "tb/icp_fabric_sink.sv",
      "tb/icp_tx_monitor.sv",
      "tb/taormina_icp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sleep",
      "+test=drain_reload",
      "+test=reset_link",
      "+test=reset_fabric",
      "+test=reset_rx",
      "+test=reset_fabric_phases",
      "+test=crc",
      "+test=routes",
      "+test=secded",
      "+test=busy_output",
      "+test=partner_restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/icp_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "icp_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/taormina_icp/config.mk",
    "sdc": [
      "constraints/taormina_icp.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
