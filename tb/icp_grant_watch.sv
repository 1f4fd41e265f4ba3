// Grant order of the crossbar inputs for the top-level testbench
`timescale 1ns/1ps
module icp_grant_watch;

  // Reads the crossbar pins of the eight partitions (xb_rx_req with its port and turn, xb_rx_grant
  // and xb_rx_grant_vc) and the credit of each output VC, and counts the grants that break the
  // order of VCs within an input. This file stays out of the bench's file list, because it reaches
  // inside the design.

  // A VC that has asked for this many cycles before a grant took part in the choice of that grant
  localparam int ASKING = 6;

  int asking [8][4] = '{default: '{default: 0}};
  int asked_output [8][4] = '{default: '{default: -1}};
  int waited [8][4] = '{default: '{default: 0}};
  int behind [8][4] = '{default: '{default: 0}};
  int last_vc [8] = '{default: -1};

  function automatic int output_of(input logic [3:0] direction);
    logic [3:0] mapped;
    if (direction[3]) begin
      return 8;
    end
    mapped = taormina_icp_tb.port_map[4 * direction +: 4];
    return mapped[3] ? 8 : int'(mapped[2:0]);
  endfunction

  function automatic bit credit_of(input int out, input logic [1:0] vc, input logic turn);
    logic [1:0] link_vc;
    if (out == 8) begin
      return taormina_icp_tb.dut.eject_credit;
    end
    link_vc = {vc[1], taormina_icp_tb.dateline[out] | (vc[0] & ~turn)};
    return taormina_icp_tb.dut.port_credit_avail[out][link_vc];
  endfunction

  // Sample between edges, where every register of the design has settled
  always @(negedge taormina_icp_tb.lclk) begin
    if (!taormina_icp_tb.watch_grants) begin
      for (int i = 0; i < 8; i++) begin
        last_vc[i] = -1;
        for (int w = 0; w < 4; w++) begin
          asking[i][w] = 0;
          waited[i][w] = 0;
          behind[i][w] = 0;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        logic [3:0]  request;
        logic [15:0] request_port;
        logic [3:0]  request_turn;
        request = taormina_icp_tb.dut.port_request[i];
        request_port = taormina_icp_tb.dut.port_request_port[i];
        request_turn = taormina_icp_tb.dut.port_request_turn[i];

        // A grant of VC v after one of u passes over every VC between them that was asking for the
        // same output with a credit
        if (taormina_icp_tb.dut.grant[i]) begin
          int v;
          int out;
          v = int'(taormina_icp_tb.dut.grant_vc[i]);
          out = output_of(request_port[4 * v +: 4]);
          taormina_icp_tb.grants_watched++;
          if (last_vc[i] >= 0) begin
            for (int step = 1; step < 4; step++) begin
              int w;
              w = (last_vc[i] + step) % 4;
              if (w == v) begin
                break;
              end
              if (asking[i][w] >= ASKING && asked_output[i][w] == out) begin
                taormina_icp_tb.grants_passing++;
                if (taormina_icp_tb.grants_passing <= 10) begin
                  $display("[%0t] input %0d: grant of VC %0d after VC %0d passed over VC %0d, asking for output %0d for %0d cycles",
                           $time, i, v, last_vc[i], w, out, asking[i][w]);
                end
              end
            end
          end
          last_vc[i] = v;
        end

        // Cycles and grants of other VCs that each request has waited since its last grant
        for (int w = 0; w < 4; w++) begin
          if (taormina_icp_tb.dut.grant[i] && int'(taormina_icp_tb.dut.grant_vc[i]) == w) begin
            waited[i][w] = 0;
            behind[i][w] = 0;
          end else if (request[w]) begin
            waited[i][w]++;
            if (taormina_icp_tb.dut.grant[i]) begin
              behind[i][w]++;
            end
          end else begin
            waited[i][w] = 0;
            behind[i][w] = 0;
          end
          if (waited[i][w] > taormina_icp_tb.wait_longest[i][w]) begin
            taormina_icp_tb.wait_longest[i][w] = waited[i][w];
          end
          if (behind[i][w] > taormina_icp_tb.behind_most[i][w]) begin
            taormina_icp_tb.behind_most[i][w] = behind[i][w];
          end
        end

        // Cycles each VC has asked for the output of its head flit with a credit for its output VC
        for (int w = 0; w < 4; w++) begin
          int out;
          out = output_of(request_port[4 * w +: 4]);
          if (request[w] && credit_of(out, 2'(w), request_turn[w])) begin
            asking[i][w] = (asked_output[i][w] == out) ? asking[i][w] + 1 : 1;
            asked_output[i][w] = out;
          end else begin
            asking[i][w] = 0;
            asked_output[i][w] = -1;
          end
        end
      end
    end
  end

endmodule

bind taormina_icp_tb icp_grant_watch u_grant_watch ();
