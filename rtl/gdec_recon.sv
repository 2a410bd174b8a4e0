// ============================================================
// gdec_recon.sv : vertex reconstruction pipeline
// ============================================================
module gdec_recon #(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start,
  input  logic                                close,
  input  logic                                normal_present,

  // Meshlet entries
  input  logic                                entry_valid,
  output logic                                entry_ready,
  input  logic [1:0]                          entry_kind,
  input  logic [6:0]                          entry_value,

  // Lanes
  input  logic [LANES-1:0]                    vert_valid,
  output logic [LANES-1:0]                    vert_ready,
  input  gdec_pkg::vertex_record_t [LANES-1:0] vert_data,

  // Output queue
  input  logic                                out_room,
  output logic                                out_valid,
  output logic [127:0]                        out_data,
  output logic                                out_last,

  // Status
  output logic                                busy,
  output logic                                head_valid,
  output logic [1:0]                          head_kind,
  output logic [6:0]                          head_value,
  output logic [$clog2(LANES)-1:0]            lane_select,
  output logic                                meshlet_start
);

  import gdec_pkg::*;

  localparam int LANE_BITS        = $clog2(LANES);
  localparam int ROOT_STEPS       = 1;
  localparam int QUOTIENT_STEPS   = 1;
  localparam int ROOT_PAYLOAD     = 3 * 11 + 3 + 1 + 80;
  localparam int QUOTIENT_PAYLOAD = 3 + 1 + 80;

  localparam logic [1:0] ENTRY_VERTICES = 2'd0;

  // ------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------

  logic                   enable;
  logic                   gated_clk;
  logic                   head_vertices;
  logic                   head_load;
  logic                   take_possible;
  logic                   selected_valid;
  vertex_record_t         selected_record;
  logic                   take;
  logic                   take_last;
  logic [6:0]             vertex_index;
  logic [6:0]             in_flight;

  logic                   valid1;
  vertex_record_t         record1;
  logic                   first1;
  logic                   last1;

  logic                   valid2;
  logic [2:0][15:0]       position2;
  logic [1:0][15:0]       texcoord2;
  logic [1:0][15:0]       normal2;
  logic                   last2;
  logic [7:1][15:0]       residual;
  logic [2:0][15:0]       position_sum;
  logic [1:0][15:0]       texcoord_sum;
  logic [2:0][15:0]       previous_position;
  logic [1:0][15:0]       previous_texcoord;

  logic                   valid3;
  logic [79:0]            attributes3;
  logic                   last3;
  logic [1:0][9:0]        clamped3;
  logic [1:0]             negative3;

  logic                   valid4;
  logic [79:0]            attributes4;
  logic                   last4;
  logic [2:0][9:0]        magnitude4;
  logic [2:0]             negative4;
  logic [10:0]            folded_sum;
  logic                   fold;

  logic                   valid5;
  logic [79:0]            attributes5;
  logic                   last5;
  logic [2:0][9:0]        high_square5;
  logic [2:0][9:0]        cross5;
  logic [2:0][9:0]        low_square5;
  logic [2:0][9:0]        less_one5;
  logic [2:0]             zero5;
  logic [2:0]             negative5;

  logic                   valid6;
  logic [79:0]            attributes6;
  logic                   last6;
  logic [21:0]            length6;
  logic [21:0]            length_sum;
  logic [2:0][9:0]        less_one6;
  logic [2:0]             zero6;
  logic [2:0]             negative6;

  logic                   root_valid;
  logic [10:0]            root;
  logic [2:0][9:0]        root_less_one;
  logic [2:0]             root_zero;
  logic [2:0]             root_negative;
  logic                   root_last;
  logic [79:0]            root_attributes;
  logic [2:0][10:0]       dividend_high;
  logic [2:0][14:0]       dividend_low;

  logic                   quotient_valid;
  logic [2:0][14:0]       quotient;
  logic [2:0]             quotient_negative;
  logic                   quotient_last;
  logic [79:0]            quotient_attributes;
  logic [2:0][15:0]       normal;

  // ------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------

  // The enable is registered. It needs room for two records in the output
  // queue because the record leaving at this edge was decided a cycle ago.
  assign busy = (in_flight != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= out_room && (busy || take_possible);
    end
  end

  gdec_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------
  // Vertex selection
  // ------------------------------------------------------------

  assign head_vertices = head_valid && (head_kind == ENTRY_VERTICES) && !close;
  // Lane counts other than a power of two leave select values unused
  always_comb begin
    selected_valid  = vert_valid[0];
    selected_record = vert_data[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_select == LANE_BITS'(l)) begin
        selected_valid  = vert_valid[l];
        selected_record = vert_data[l];
      end
    end
  end

  assign take_possible = head_vertices && selected_valid;
  assign take          = enable && take_possible;
  assign take_last     = (vertex_index + 7'd1 == head_value);
  assign head_load     = !head_valid;
  assign entry_ready   = head_load;
  assign meshlet_start = (vertex_index == '0);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      vert_ready[l] = enable && head_vertices && (lane_select == LANE_BITS'(l));
    end
  end

  // The meshlet entry is held in a register, so that the take decision,
  // which the lanes' queues depend on, starts from registers alone. The
  // next entry loads a cycle after the last vertex, so the entry queue
  // also sees only registers.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= entry_valid;
    end else if (take && take_last) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_kind  <= entry_kind;
      head_value <= entry_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      vertex_index <= '0;
      lane_select  <= '0;
    end else if (take) begin
      if (take_last) begin
        vertex_index <= '0;
        lane_select  <= '0;
      end else begin
        vertex_index <= vertex_index + 1'b1;
        if (lane_select == LANE_BITS'(LANES - 1)) begin
          lane_select <= '0;
        end else begin
          lane_select <= lane_select + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (take && !out_valid) begin
      in_flight <= in_flight + 1'b1;
    end else if (out_valid && !take) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Stage 1: capture
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take;
    end
  end

  always_ff @(posedge gated_clk) begin
    record1 <= selected_record;
    first1  <= meshlet_start;
    last1   <= take_last;
  end

  // ------------------------------------------------------------
  // Stage 2: residuals and deltas
  // ------------------------------------------------------------

  function automatic logic [15:0] signed_residual(input logic [3:0] class_value, input logic [15:0] raw);
    logic [15:0] zigzag;
    if (class_value == 4'd0) begin
      zigzag = '0;
    end else if (class_value == 4'd15) begin
      zigzag = raw;
    end else begin
      zigzag = (16'd1 << (class_value - 4'd1)) | raw;
    end
    return {1'b0, zigzag[15:1]} ^ {16{zigzag[0]}};
  endfunction

  always_comb begin
    for (int c = 1; c <= 7; c++) begin
      residual[c] = signed_residual(record1.cls[c], record1.raw[c]);
    end
    for (int j = 0; j < 3; j++) begin
      if (record1.mode[0] && !first1) begin
        position_sum[j] = previous_position[j] + residual[j + 1];
      end else begin
        position_sum[j] = residual[j + 1];
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (record1.mode[1] && !first1) begin
        texcoord_sum[j] = previous_texcoord[j] + residual[j + 4];
      end else begin
        texcoord_sum[j] = residual[j + 4];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid1) begin
      previous_position <= position_sum;
      previous_texcoord <= texcoord_sum;
    end
    position2 <= position_sum;
    texcoord2 <= texcoord_sum;
    normal2   <= residual[7:6];
    last2     <= last1;
  end

  // ------------------------------------------------------------
  // Stage 3: normal clamp
  // ------------------------------------------------------------

  function automatic logic [9:0] clamp_magnitude(input logic [15:0] value);
    logic [15:0] magnitude;
    if (value[15]) begin
      magnitude = ~value + 16'd1;
    end else begin
      magnitude = value;
    end
    if (magnitude > 16'd1023) begin
      return 10'd1023;
    end
    return magnitude[9:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    attributes3 <= {texcoord2, position2};
    last3       <= last2;
    for (int j = 0; j < 2; j++) begin
      clamped3[j]  <= clamp_magnitude(normal2[j]);
      negative3[j] <= normal2[j][15];
    end
  end

  // ------------------------------------------------------------
  // Stage 4: octahedral unfold
  // ------------------------------------------------------------

  assign folded_sum = 11'(clamped3[0]) + 11'(clamped3[1]);
  assign fold       = (folded_sum > 11'd1023);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge gated_clk) begin
    attributes4  <= attributes3;
    last4        <= last3;
    negative4[0] <= negative3[0];
    negative4[1] <= negative3[1];
    negative4[2] <= fold;
    if (fold) begin
      magnitude4[0] <= 10'd1023 - clamped3[1];
      magnitude4[1] <= 10'd1023 - clamped3[0];
      magnitude4[2] <= 10'(folded_sum - 11'd1023);
    end else begin
      magnitude4[0] <= clamped3[0];
      magnitude4[1] <= clamped3[1];
      magnitude4[2] <= 10'(11'd1023 - folded_sum);
    end
  end

  // ------------------------------------------------------------
  // Stages 5 and 6: squared length
  // ------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge gated_clk) begin
    attributes5 <= attributes4;
    last5       <= last4;
    negative5   <= negative4;
    for (int j = 0; j < 3; j++) begin
      high_square5[j] <= magnitude4[j][9:5] * magnitude4[j][9:5];
      cross5[j]       <= magnitude4[j][9:5] * magnitude4[j][4:0];
      low_square5[j]  <= magnitude4[j][4:0] * magnitude4[j][4:0];
      less_one5[j] <= magnitude4[j] - 10'd1;
      zero5[j]     <= (magnitude4[j] == '0);
    end
  end

  // Each square is split in five-bit halves across the two stages,
  // (32h + l)^2 = 1024 h^2 + 64 h l + l^2, to keep a multiplier out of
  // the stage that also adds the three squares.
  always_comb begin
    length_sum = '0;
    for (int j = 0; j < 3; j++) begin
      length_sum = length_sum + {2'b00, high_square5[j], 10'd0} + {6'd0, cross5[j], 6'd0} + {12'd0, low_square5[j]};
    end
  end

  always_ff @(posedge gated_clk) begin
    attributes6 <= attributes5;
    last6       <= last5;
    negative6   <= negative5;
    less_one6   <= less_one5;
    zero6       <= zero5;
    length6     <= length_sum;
  end

  // ------------------------------------------------------------
  // Square root
  // ------------------------------------------------------------

  gdec_isqrt #(
    .STEPS_PER_STAGE (ROOT_STEPS),
    .PAYLOAD_BITS    (ROOT_PAYLOAD)
  ) u_isqrt (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .in_valid    (valid6),
    .in_radicand (length6),
    .in_payload  ({less_one6, zero6, negative6, last6, attributes6}),
    .out_valid   (root_valid),
    .out_root    (root),
    .out_payload ({root_less_one, root_zero, root_negative, root_last, root_attributes})
  );

  // ------------------------------------------------------------
  // Normalization
  // ------------------------------------------------------------

  // A component m is scaled as m * 32767 / root. Its dividend splits as
  // (m - 1) * 2^15 + (2^15 - m), and 2^15 - m is the complement of m - 1.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (root_zero[j]) begin
        dividend_high[j] = '0;
        dividend_low[j]  = '0;
      end else begin
        dividend_high[j] = 11'(root_less_one[j]);
        dividend_low[j]  = ~15'(root_less_one[j]);
      end
    end
  end

  gdec_divider #(
    .COUNT           (3),
    .DIVISOR_BITS    (11),
    .QUOTIENT_BITS   (15),
    .STEPS_PER_STAGE (QUOTIENT_STEPS),
    .PAYLOAD_BITS    (QUOTIENT_PAYLOAD)
  ) u_divider (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_valid     (root_valid),
    .in_high      (dividend_high),
    .in_low       (dividend_low),
    .in_divisor   (root),
    .in_payload   ({root_negative, root_last, root_attributes}),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_payload  ({quotient_negative, quotient_last, quotient_attributes})
  );

  // ------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (!normal_present) begin
        normal[j] = '0;
      end else if (quotient_negative[j]) begin
        normal[j] = 16'(~{1'b0, quotient[j]} + 16'd1);
      end else begin
        normal[j] = {1'b0, quotient[j]};
      end
    end
  end

  assign out_valid = enable && quotient_valid;
  assign out_data  = {normal[2], normal[1], normal[0], quotient_attributes};
  assign out_last  = quotient_last;

endmodule
