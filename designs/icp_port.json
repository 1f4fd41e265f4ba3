{
  "top": "icp_port",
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
    "rtl/icp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
    },
    {
      "port": "rxclk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icp_port_tb",
    "files": [
      "tb/icp_ref_pkg.sv",
      "tb/icp_link_partner.sv",
      "tb/icp_port_xbar.sv",
      "tb/icp_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_one",
      "+test=crc_full",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=marker_errors",
      "+test=busy",
      "+test=reset_rx",
      "+test=reset_link",
      "+test=registers_and_stop",
      "+test=resend_last_slot",
      "+test=replay_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/icp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/icp_port/config.mk",
    "sdc": [
      "constraints/icp_port.func.sdc"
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
