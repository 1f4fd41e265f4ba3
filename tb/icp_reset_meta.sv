// Metastable reset synchronizers for the top-level testbench
`timescale 1ns/1ps
module icp_reset_meta;

  // A reset that changes within a few picoseconds of a clock edge can leave the first stage of a
  // synchronizer metastable, and each stage resolves on its own. Zero-delay simulation always
  // takes the new value. For each stage that a run names in meta_late, the stage keeps its old
  // value at the first edge after the change, which is the other resolution, and takes the new
  // one an edge later. This file stays out of the bench's file list, because it reaches inside
  // the design.

  localparam realtime SETTLE = 0.001;
  localparam realtime HOLD = 0.05;

  function automatic bit late(input string stage);
    return taormina_icp_tb.meta_late.exists(stage);
  endfunction

  // Count one late resolution, and whether it changed the stage
  function automatic void resolved(input string stage, input logic kept, input logic sampled);
    taormina_icp_tb.meta_taken[stage]++;
    if (kept !== sampled) begin
      taormina_icp_tb.meta_changed[stage]++;
    end
    $display("[%0t] metastable stage %s kept %b for one edge, sampled %b", $time, stage, kept, sampled);
  endfunction

  // Ingress read side, on the center clock
  always @(negedge taormina_icp_tb.dut.u_ingress.read_unit_n) begin
    if (late("ingress_read_reset")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.dut.center_clk);
      kept = taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta;
      sampled = taormina_icp_tb.dut.u_ingress.read_unit_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_ingress.u_read_reset_sync.meta;
      resolved("ingress_read_reset", kept, sampled);
    end
  end

  always @(negedge taormina_icp_tb.dut.u_ingress.write_unit_n) begin
    if (late("ingress_write_back")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.dut.center_clk);
      kept = taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
      sampled = taormina_icp_tb.dut.u_ingress.write_unit_n & taormina_icp_tb.dut.u_ingress.read_reset_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_ingress.u_write_back_sync.meta;
      resolved("ingress_write_back", kept, sampled);
    end
  end

  // Egress read side, on fclk
  always @(negedge taormina_icp_tb.dut.u_egress.read_unit_n) begin
    if (late("egress_read_reset")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.fclk);
      kept = taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta;
      sampled = taormina_icp_tb.dut.u_egress.read_unit_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_egress.u_read_reset_sync.meta;
      resolved("egress_read_reset", kept, sampled);
    end
  end

  always @(negedge taormina_icp_tb.dut.u_egress.write_unit_n) begin
    if (late("egress_write_back")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.fclk);
      kept = taormina_icp_tb.dut.u_egress.u_write_back_sync.meta;
      sampled = taormina_icp_tb.dut.u_egress.write_unit_n & taormina_icp_tb.dut.u_egress.read_reset_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_egress.u_write_back_sync.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_egress.u_write_back_sync.meta;
      resolved("egress_write_back", kept, sampled);
    end
  end

  // AHB-Lite handshake, fclk side
  always @(negedge taormina_icp_tb.dut.u_ahb.unit_fclk_n) begin
    if (late("ahb_fclk_side")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.fclk);
      kept = taormina_icp_tb.dut.u_ahb.u_fclk_side.meta;
      sampled = taormina_icp_tb.dut.u_ahb.unit_fclk_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_ahb.u_fclk_side.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_ahb.u_fclk_side.meta;
      resolved("ahb_fclk_side", kept, sampled);
    end
  end

  always @(negedge taormina_icp_tb.dut.u_ahb.unit_lclk_n) begin
    if (late("ahb_lclk_back")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.fclk);
      kept = taormina_icp_tb.dut.u_ahb.u_lclk_back.meta;
      sampled = taormina_icp_tb.dut.u_ahb.unit_lclk_n & taormina_icp_tb.dut.u_ahb.fclk_side_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_ahb.u_lclk_back.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_ahb.u_lclk_back.meta;
      resolved("ahb_lclk_back", kept, sampled);
    end
  end

  // AHB-Lite handshake, lclk side
  always @(negedge taormina_icp_tb.dut.u_ahb.unit_lclk_n) begin
    if (late("ahb_lclk_side")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.lclk);
      kept = taormina_icp_tb.dut.u_ahb.u_lclk_side.meta;
      sampled = taormina_icp_tb.dut.u_ahb.unit_lclk_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_ahb.u_lclk_side.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_ahb.u_lclk_side.meta;
      resolved("ahb_lclk_side", kept, sampled);
    end
  end

  // Release of frst_n at the fabric input's reset synchronizer, on fclk
  always @(posedge taormina_icp_tb.frst_n) begin
    if (late("fabric_release")) begin
      logic kept;
      logic sampled;
      @(posedge taormina_icp_tb.fclk);
      kept = taormina_icp_tb.dut.u_frst_sync.meta;
      sampled = taormina_icp_tb.frst_n;
      #SETTLE;
      force taormina_icp_tb.dut.u_frst_sync.meta = kept;
      #HOLD;
      release taormina_icp_tb.dut.u_frst_sync.meta;
      resolved("fabric_release", kept, sampled);
    end
  end

  // Where the center clock starts again after a stop, against fclk. Within 49 ps after an fclk edge
  // its first two edges fall in one fclk cycle.
  realtime center_last = 0.0;

  always @(posedge taormina_icp_tb.dut.center_clk) begin
    if (center_last > 0.0 && $realtime - center_last > 2.0) begin
      realtime phase;
      phase = $realtime - taormina_icp_tb.fclk_rise;
      taormina_icp_tb.center_restarts++;
      if (phase < 0.049 && taormina_icp_tb.dut.u_egress.read_count != 4'd0) begin
        taormina_icp_tb.center_restarts_close++;
      end
      $display("[%0t] center clock restarts %0.3f ns after an fclk edge, egress read count %0d", $time, phase,
               taormina_icp_tb.dut.u_egress.read_count);
    end
    center_last = $realtime;
  end

endmodule

bind taormina_icp_tb icp_reset_meta u_reset_meta ();
