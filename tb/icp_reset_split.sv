// Planted reset split for the top-level testbench
`timescale 1ns/1ps
module icp_reset_split;

  // Fault planted on purpose. A reset that asserts at once reaches the registers of its domain at
  // different times, so near a clock edge some of them take it at that edge and the rest one cycle
  // later, which zero-delay simulation never does. At each place that the run reset_split_fault
  // turns on, the named registers are forced at the first edge to the value that they would have
  // taken without the reset, and released after it. This file stays out of the bench's file list,
  // because it reaches inside the design.

  localparam realtime SETTLE = 0.001;
  localparam realtime HOLD = 0.05;

  // Places that the run turns on
  function automatic bit enabled(input string place);
    return taormina_icp_tb.split_enable.exists(place);
  endfunction

  // Count and report one planted split
  function automatic void planted(input string place, input bit reached, input string text);
    taormina_icp_tb.split_plants[place]++;
    if (reached) begin
      taormina_icp_tb.split_reached[place]++;
    end
    $display("[%0t] planted fault %s%s: %s", $time, place, reached ? "" : " (no effect here)", text);
  endfunction

  // Late ingress ready registers on frst_n
  always @(negedge taormina_icp_tb.dut.u_ingress.read_unit_n) begin
    if (enabled("ingress_ready") && taormina_icp_tb.frst_n === 1'b0 && taormina_icp_tb.lrst_n === 1'b1) begin
      logic back;
      logic seen;
      int head;
      @(posedge taormina_icp_tb.dut.center_clk);
      back = taormina_icp_tb.dut.u_ingress.read_hold ? taormina_icp_tb.dut.u_ingress.read_back : 1'b1;
      seen = taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
      head = int'(taormina_icp_tb.dut.u_ingress.read_flit[2:0]);
      #SETTLE;
      force taormina_icp_tb.dut.u_ingress.read_back = back;
      force taormina_icp_tb.dut.u_ingress.u_write_back_sync.q = seen;
      #HOLD;
      release taormina_icp_tb.dut.u_ingress.read_back;
      release taormina_icp_tb.dut.u_ingress.u_write_back_sync.q;
      planted("ingress_ready", back && seen && head != 0,
              $sformatf("read_back %0b and write_back_read %0b one cycle late, head was slot %0d",
                        back, seen, head));
    end
  end

  // Late ejection path registers on frst_n
  always @(negedge taormina_icp_tb.dut.u_egress.write_unit_n) begin
    if (enabled("eject_ready") && taormina_icp_tb.frst_n === 1'b0 && taormina_icp_tb.lrst_n === 1'b1) begin
      logic       ready;
      logic       credit;
      logic       start;
      logic       sof;
      logic       valid;
      logic       write;
      logic       publish;
      logic [1:0] reserved;
      logic       expected_good;
      logic       writing;
      @(posedge taormina_icp_tb.dut.center_clk);
      ready = taormina_icp_tb.dut.u_egress.read_back_write;
      start = taormina_icp_tb.dut.u_eject.start;
      sof = taormina_icp_tb.dut.u_eject.beat_sof;
      valid = taormina_icp_tb.dut.u_eject.beat_valid;
      expected_good = taormina_icp_tb.dut.u_eject.expected_good;
      writing = taormina_icp_tb.dut.u_eject.writing;
      reserved = taormina_icp_tb.dut.u_eject.reserved;
      write = valid & ready & (sof ? expected_good : writing);
      publish = write & ~sof & (taormina_icp_tb.dut.u_eject.beat == 3'd7);

      // Step the ejection path with the FIFO still ready
      if (start) begin
        expected_good = ready;
      end else if ((valid && sof) || !ready) begin
        expected_good = 1'b0;
      end
      if (valid && sof) begin
        writing = taormina_icp_tb.dut.u_eject.expected_good & ready;
      end else if (!ready || publish) begin
        writing = 1'b0;
      end
      credit = ready & (taormina_icp_tb.dut.u_egress.write_free > {2'b00, reserved});
      reserved = ready ? reserved + {1'b0, start} - {1'b0, publish} : 2'd0;
      #SETTLE;
      force taormina_icp_tb.dut.u_eject.tx_ready = ready;
      force taormina_icp_tb.dut.u_eject.credit_avail = credit;
      force taormina_icp_tb.dut.u_eject.expected_good = expected_good;
      force taormina_icp_tb.dut.u_eject.writing = writing;
      force taormina_icp_tb.dut.u_eject.reserved = reserved;
      #HOLD;
      release taormina_icp_tb.dut.u_eject.tx_ready;
      release taormina_icp_tb.dut.u_eject.credit_avail;
      release taormina_icp_tb.dut.u_eject.expected_good;
      release taormina_icp_tb.dut.u_eject.writing;
      release taormina_icp_tb.dut.u_eject.reserved;
      planted("eject_ready", ready,
              $sformatf("tx_ready %0b, writing %0b and reserved %0d one cycle late", ready, writing, reserved));
    end
  end

  // Late fabric input registers on lrst_n
  always @(negedge taormina_icp_tb.dut.u_ingress.write_unit_n) begin
    if (enabled("fabric_in_ready") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
      logic ready;
      logic keep;
      logic accept;
      logic in_ready;
      logic flit_keep;
      @(posedge taormina_icp_tb.fclk);
      ready = taormina_icp_tb.dut.u_ingress.read_back_write;
      keep = ((taormina_icp_tb.dut.u_fabric_in.beat == 3'd0) | taormina_icp_tb.dut.u_fabric_in.flit_keep) & ready;
      accept = taormina_icp_tb.dut.u_fabric_in.accept;
      in_ready = ready & ((taormina_icp_tb.dut.u_fabric_in.next_beat != 3'd0)
                          | (taormina_icp_tb.dut.u_fabric_in.slot_free & ~taormina_icp_tb.dut.u_fabric_in.stop_sync));
      flit_keep = accept ? keep : (taormina_icp_tb.dut.u_fabric_in.flit_keep & ready);
      #SETTLE;
      force taormina_icp_tb.dut.u_fabric_in.in_ready = in_ready;
      force taormina_icp_tb.dut.u_fabric_in.held_keep = keep;
      force taormina_icp_tb.dut.u_fabric_in.flit_keep = flit_keep;
      #HOLD;
      release taormina_icp_tb.dut.u_fabric_in.in_ready;
      release taormina_icp_tb.dut.u_fabric_in.held_keep;
      release taormina_icp_tb.dut.u_fabric_in.flit_keep;
      planted("fabric_in_ready", ready && (accept || flit_keep),
              $sformatf("in_ready %0b, held_keep %0b and flit_keep %0b one cycle late", in_ready, keep, flit_keep));
    end
  end

  // Late fabric output beat counter on lrst_n
  always @(negedge taormina_icp_tb.dut.u_egress.read_unit_n) begin
    if (enabled("fabric_out_beat") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
      logic       alive;
      logic       take;
      logic       read;
      logic [2:0] beat;
      @(posedge taormina_icp_tb.fclk);
      alive = taormina_icp_tb.dut.u_egress.write_back_read;
      take = alive & taormina_icp_tb.dut.u_fabric_out.ram_valid
             & (~taormina_icp_tb.dut.u_fabric_out.out_full
                | (taormina_icp_tb.dut.u_fabric_out.out_valid & taormina_icp_tb.dut.u_fabric_out.out_ready));
      read = alive & taormina_icp_tb.dut.u_fabric_out.streaming & (~taormina_icp_tb.dut.u_fabric_out.ram_valid | take);
      beat = taormina_icp_tb.dut.u_fabric_out.beat + {2'b00, read};
      #SETTLE;
      force taormina_icp_tb.dut.u_fabric_out.beat = beat;
      #HOLD;
      release taormina_icp_tb.dut.u_fabric_out.beat;
      planted("fabric_out_beat", read, $sformatf("beat counter %0d one cycle late", beat));
    end
  end

  // Late AHB-Lite sent and acknowledge flags on lrst_n
  always @(negedge taormina_icp_tb.dut.u_ahb.unit_fclk_n) begin
    if (enabled("ahb_sent") && taormina_icp_tb.lrst_n === 1'b0 && taormina_icp_tb.frst_n === 1'b1) begin
      logic sent;
      logic seen;
      logic send;
      logic answered;
      @(posedge taormina_icp_tb.fclk);
      sent = taormina_icp_tb.dut.u_ahb.sent;
      seen = taormina_icp_tb.dut.u_ahb.acknowledge_seen;
      answered = sent & (taormina_icp_tb.dut.u_ahb.acknowledge_sync != seen);
      send = (taormina_icp_tb.dut.u_ahb.phase == 2'd1) & ~sent & taormina_icp_tb.dut.u_ahb.lclk_back;
      if (send) begin
        sent = 1'b1;
      end else if (answered) begin
        sent = 1'b0;
        seen = taormina_icp_tb.dut.u_ahb.acknowledge_sync;
      end
      #SETTLE;
      force taormina_icp_tb.dut.u_ahb.sent = sent;
      force taormina_icp_tb.dut.u_ahb.acknowledge_seen = seen;
      #HOLD;
      release taormina_icp_tb.dut.u_ahb.sent;
      release taormina_icp_tb.dut.u_ahb.acknowledge_seen;
      planted("ahb_sent", sent && seen, $sformatf("sent %0b and acknowledge_seen %0b one cycle late", sent, seen));
    end
  end

  // Late port 5 receive flags on phy5_rx_rst_n
  always @(negedge taormina_icp_tb.dut.u_port5.u_rx.rx_sync_n) begin
    if (enabled("rx_flags") && taormina_icp_tb.lrst_n === 1'b1) begin
      logic locked;
      logic run;
      logic ready;
      logic flit;
      @(posedge taormina_icp_tb.dut.u_port5.u_rx.rxclk);
      locked = taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked ? !taormina_icp_tb.dut.u_port5.u_rx.u_framer.rehunt
                                                                : taormina_icp_tb.dut.u_port5.u_rx.u_framer.found;
      run = !taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_clear_pending;
      ready = taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_ready;
      flit = taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit;
      if (taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_valid && taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_sof) begin
        flit = ready;
      end else if (!ready) begin
        flit = 1'b0;
      end
      #SETTLE;
      force taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked = locked;
      force taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_run = run;
      force taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit = flit;
      #HOLD;
      release taormina_icp_tb.dut.u_port5.u_rx.u_framer.locked;
      release taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_run;
      release taormina_icp_tb.dut.u_port5.u_rx.u_fifo.write_flit;
      planted("rx_flags", locked && run, $sformatf("locked %0b, write_run %0b and write_flit %0b one cycle late", locked, run, flit));
    end
  end

endmodule

bind taormina_icp_tb icp_reset_split u_reset_split ();
