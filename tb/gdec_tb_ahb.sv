// ============================================================
// gdec_tb_ahb.sv : AHB-Lite master and response checks
// ============================================================

`timescale 1ns/1ps

module gdec_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int   errors      = 0;
  int   hcycle      = 0;
  bit   reset_acted = 1'b0;
  logic error_first;
  logic hresetn_q;

  assign hready = hreadyout;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ahb hclk cycle %0d: %s", hcycle, text);
  endfunction

  initial begin
    hsel        = 1'b0;
    haddr       = 12'h000;
    htrans      = IDLE;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hwdata      = 32'h0;
    error_first = 1'b0;
    hresetn_q   = 1'b1;
  end

  // ------------------------------------------------------------
  // Transfer engine
  // ------------------------------------------------------------

  // One process performs every transfer and callers hand it a request,
  // which keeps the code that the simulator inlines at each call small.
  // Signals change a short time after the edge, because the simulator
  // lets a waiting process's update reach flops that sample that edge.
  localparam real DRIVE_DELAY_NS = 0.2;

  bit          request_pending = 1'b0;
  bit          request_done    = 1'b0;
  bit          request_now;
  logic        request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  logic        response_error;

  initial begin
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      if (!request_now) begin
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
      end

      hsel   = 1'b1;
      htrans = NONSEQ;
      haddr  = request_address;
      hwrite = request_write;
      hsize  = request_size;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);

      #(DRIVE_DELAY_NS);
      hsel   = 1'b0;
      htrans = IDLE;
      hwdata = request_write ? request_wdata : 32'h0;
      @(posedge hclk);
      while (hreadyout !== 1'b1)
        @(posedge hclk);

      response_data  = hrdata;
      response_error = hresp;
      if (hresp === 1'b1 && !request_write && hrdata !== 32'h0)
        fail($sformatf("read of %h with ERROR returned %h, not 0", request_address, hrdata));
      request_done   = 1'b1;
    end
  end

  // With now set, the address phase starts at once, so the caller must
  // be just past a rising edge of hclk.
  task automatic transfer_at(input bit now, input logic write, input logic [11:0] address,
                             input logic [2:0] size, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error);
    request_now     = now;
    request_write   = write;
    request_address = address;
    request_size    = size;
    request_wdata   = wdata;
    request_done    = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    rdata = response_data;
    error = response_error;
  endtask

  task automatic transfer_now(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    transfer_at(1'b1, write, address, size, wdata, rdata, error);
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    transfer_at(1'b0, write, address, size, wdata, rdata, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    transfer(1'b1, address, 3'd2, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h answered with %b", data, address, error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    transfer(1'b0, address, 3'd2, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h answered with %b", address, error));
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
  endtask

  // ------------------------------------------------------------
  // Slave response rules
  // ------------------------------------------------------------

  always @(posedge hclk) begin
    hcycle++;
    if (reset_acted && ($isunknown(hreadyout) || $isunknown(hresp)))
      fail("ahb_hreadyout or ahb_hresp unknown");

    if (!hresetn) begin
      if (!hresetn_q && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("slave not ready with OKAY during hresetn");
      error_first <= 1'b0;
    end else begin
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail("ERROR response not completed in its second cycle");
      if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      if (hresp === 1'b0 && hreadyout === 1'b0)
        fail("wait state inserted");
      error_first <= (hresp === 1'b1 && hreadyout === 1'b0);
    end
    hresetn_q <= hresetn;
    if (!hresetn)
      reset_acted <= 1'b1;
  end

endmodule
