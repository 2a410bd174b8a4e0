// ============================================================
// gdec_lane_check.sv : meshlet chunk rule of one lane
// ============================================================

module gdec_lane_check
  import gdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,
  input  logic [6:0] words_c4,
  input  logic       check_c5,
  input  logic [1:0] need_c5,
  output logic       overrun,
  output logic       halted,
  output logic       error,
  output logic [2:0] error_code
);

  // Chunks left in the parts of the meshlets reached so far
  logic [8:0] credit;
  logic [8:0] credit_left;
  logic       too_long;
  logic       fault;

  // A slot adds its meshlet's part as it enters C5. The credit then
  // already covers the slot in C5, and the compares below see only registers.
  assign credit_left = credit - 9'(need_c5);
  assign overrun     = need_c5 > 2'(credit > 9'd1 ? 2'd2 : credit[1:0]);
  assign too_long    = check_c5 & (credit_left > 9'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit <= '0;
    end else if (advance) begin
      credit <= credit_left + {words_c4, 2'b00};
    end
  end

  // Errors
  // An overrun is reported even while its chunks are missing, because
  // the stream will never bring them. The lane also stalls on it, so a
  // slot never retires with a chunk from beyond its meshlet.
  assign fault = ~halted & (overrun | (advance & too_long));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      halted     <= 1'b0;
      error      <= 1'b0;
      error_code <= ERROR_NONE;
    end else begin
      halted <= halted | fault;
      error  <= fault;
      if (fault) begin
        error_code <= overrun ? ERROR_CHUNK_OVERRUN : ERROR_PART_TOO_LONG;
      end
    end
  end

endmodule
