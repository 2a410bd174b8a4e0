// ============================================================
// gdec_merge.sv : round-robin pairing of slice vertices into beats
// ============================================================
module gdec_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           in_valid,
  output logic [3:0]           in_ready,
  input  logic [3:0][129:0]    in_record,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [265:0]         out_beat
);

  logic [1:0]   pointer;
  logic         first_found;
  logic         second_found;
  logic [1:0]   first;
  logic [1:0]   second;
  logic         stage_ready;
  logic         take;
  logic [129:0] first_record;
  logic [129:0] second_record;
  logic [265:0] beat;

  // Pick two slices in turn from the pointer
  always_comb begin
    logic [1:0] slice;

    first_found  = 1'b0;
    second_found = 1'b0;
    first        = 2'd0;
    second       = 2'd0;
    for (int k = 0; k < 4; k++) begin
      slice = pointer + 2'(k);
      if (in_valid[slice] && !first_found) begin
        first_found = 1'b1;
        first       = slice;
      end else if (in_valid[slice] && !second_found) begin
        second_found = 1'b1;
        second       = slice;
      end
    end
  end

  assign take = first_found & stage_ready;

  always_comb begin
    for (int s = 0; s < 4; s++)
      in_ready[s] = take & ((first == 2'(s)) | (second_found & (second == 2'(s))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 2'd0;
    else if (take)
      pointer <= (second_found ? second : first) + 2'd1;
  end

  // Beat layout: {data 256, abort 2, last 2, slice 4, keep 2}
  assign first_record  = in_record[first];
  assign second_record = in_record[second];
  assign beat = {second_record[127:0], first_record[127:0],
                 second_found & second_record[129], first_record[129],
                 second_found & second_record[128], first_record[128],
                 second, first,
                 second_found, 1'b1};

  // Central pipeline stage
  gdec_skid #(
    .WIDTH (266)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (first_found),
    .in_ready  (stage_ready),
    .in_data   (beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

endmodule
