// AHB-Lite manager
`timescale 1ns/1ps
module icp_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // A subordinate that holds hready low this long is taken as hung
  int unsigned wait_limit = 3000;

  int unsigned hangs = 0;
  int unsigned longest_wait = 0;
  int unsigned completed = 0;

  logic        req_write [4] = '{default: 0};
  logic [15:0] req_addr [4] = '{default: 0};
  logic [31:0] req_wdata [4] = '{default: 0};
  logic [2:0]  req_size [4] = '{default: 0};
  logic [31:0] rsp_rdata [4] = '{default: 0};
  logic        rsp_error [4] = '{default: 0};
  bit          rsp_done [4] = '{default: 0};

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic drive_address(input int index);
    hsel = 1'b1;
    haddr = req_addr[index];
    htrans = NONSEQ;
    hwrite = req_write[index];
    hsize = req_size[index];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Drive IDLE from the assertion of HRESETn, as a manager must in reset
  always @(negedge hresetn) begin
    drive_idle();
  end

  // Run count (1 to 4) queued transfers back to back, each address phase
  // overlapping the previous data phase. Outputs change 0.1 ns after the
  // sampling edge, because an assignment from a task called in an initial
  // block is not deferred to the end of the time step.
  task automatic run(input int count, output bit hung);
    int address_index;
    int data_index;
    int unsigned waited;

    hung = 1'b0;
    for (int i = 0; i < 4; i++) begin
      rsp_done[i] = 1'b0;
      rsp_error[i] = 1'b0;
      rsp_rdata[i] = '0;
    end
    address_index = 0;
    data_index = -1;
    waited = 0;
    #0.05;
    drive_address(0);
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        #0.1;
        drive_idle();
        hung = 1'b1;
        break;
      end
      if (hready) begin
        if (data_index >= 0) begin
          rsp_rdata[data_index] = hrdata;
          rsp_error[data_index] = hresp;
          rsp_done[data_index] = 1'b1;
          completed++;
        end
        data_index = address_index;
        #0.1;
        if (data_index >= 0) begin
          hwdata = req_write[data_index] ? req_wdata[data_index] : 32'h0;
        end
        if (address_index >= 0 && address_index + 1 < count) begin
          address_index++;
          drive_address(address_index);
        end else begin
          address_index = -1;
          drive_idle();
        end
        if (waited > longest_wait) begin
          longest_wait = waited;
        end
        waited = 0;
      end else begin
        waited++;
        if (waited >= wait_limit) begin
          hangs++;
          hung = 1'b1;
          $display("[%0t] AHB: hready low for %0d cycles, address 0x%04h", $time, waited,
                   data_index >= 0 ? req_addr[data_index] : req_addr[0]);
          #0.1;
          drive_idle();
          break;
        end
      end
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output bit error);
    bit hung;
    req_write[0] = 1'b0;
    req_addr[0] = addr;
    req_wdata[0] = '0;
    req_size[0] = 3'd2;
    run(1, hung);
    data = rsp_rdata[0];
    error = rsp_error[0] | hung;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output bit error);
    bit hung;
    req_write[0] = 1'b1;
    req_addr[0] = addr;
    req_wdata[0] = data;
    req_size[0] = 3'd2;
    run(1, hung);
    error = rsp_error[0] | hung;
  endtask

  // Two transfers back to back, so the second is in its address phase while
  // the first waits for hready
  task automatic pair(input logic first_write, input logic [15:0] first_addr,
                      input logic [31:0] first_data, input logic second_write,
                      input logic [15:0] second_addr, input logic [31:0] second_data,
                      output logic [31:0] first_rdata, output bit first_error,
                      output logic [31:0] second_rdata, output bit second_error);
    bit hung;
    req_write[0] = first_write;
    req_addr[0] = first_addr;
    req_wdata[0] = first_data;
    req_size[0] = 3'd2;
    req_write[1] = second_write;
    req_addr[1] = second_addr;
    req_wdata[1] = second_data;
    req_size[1] = 3'd2;
    run(2, hung);
    first_rdata = rsp_rdata[0];
    first_error = rsp_error[0] | (hung & !rsp_done[0]);
    second_rdata = rsp_rdata[1];
    second_error = rsp_error[1] | (hung & !rsp_done[1]);
  endtask

  // An access with another size, for the error response check
  task automatic read_sized(input logic [15:0] addr, input logic [2:0] size,
                            output logic [31:0] data, output bit error);
    bit hung;
    req_write[0] = 1'b0;
    req_addr[0] = addr;
    req_wdata[0] = '0;
    req_size[0] = size;
    run(1, hung);
    data = rsp_rdata[0];
    error = rsp_error[0] | hung;
  endtask

endmodule
