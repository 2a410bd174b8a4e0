// ============================================================
// gdec_regfile.sv : AHB-Lite register file
// ============================================================
module gdec_regfile #(
  parameter int LANES = gdec_pkg::SLICE_LANES
) (
  input  logic             hclk,
  input  logic             hresetn,

  // AHB-Lite slave
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,

  // Commands
  output logic [3:0]       launch,
  output logic [3:0]       launch_start,
  output logic [3:0]       launch_abort,
  output logic [3:0][32:0] base,
  output logic [3:0][19:0] lines,
  output logic [3:0][1:0]  layout,
  input  logic [3:0]       command_idle,

  // Snapshot
  input  logic             core_ready_sync,
  input  logic             capture,
  input  logic [3:0]       busy,
  input  logic [3:0]       done,
  input  logic [3:0][2:0]  error,
  input  logic [3:0][15:0] vertices,
  input  logic [31:0]      vertex_count,
  input  logic [31:0]      beat_count,
  input  logic [31:0]      burst_count,
  input  logic [31:0]      rready_low_count
);

  // Register numbers: haddr[11:2]
  localparam logic [9:0] NUMBER_ID          = 10'h000;
  localparam logic [9:0] NUMBER_CONFIG      = 10'h001;
  localparam logic [9:0] NUMBER_CORE_STATUS = 10'h002;
  localparam logic [9:0] NUMBER_VERTICES    = 10'h004;
  localparam logic [9:0] NUMBER_BEATS       = 10'h005;
  localparam logic [9:0] NUMBER_BURSTS      = 10'h006;
  localparam logic [9:0] NUMBER_RREADY_LOW  = 10'h007;

  // Slice registers: haddr[4:2] within 0x100 + 0x20 * slice
  localparam logic [2:0] SLICE_BASE_LO      = 3'd0;
  localparam logic [2:0] SLICE_BASE_HI      = 3'd1;
  localparam logic [2:0] SLICE_LENGTH       = 3'd2;
  localparam logic [2:0] SLICE_LAYOUT       = 3'd3;
  localparam logic [2:0] SLICE_CONTROL      = 3'd4;
  localparam logic [2:0] SLICE_STATUS       = 3'd5;
  localparam logic [2:0] SLICE_VERTICES     = 3'd6;

  localparam logic [31:0] IDENTITY          = 32'h4744_4543;
  localparam logic [31:0] CONFIGURATION     = {24'd0, 4'(LANES), 4'd4};

  // Address phase
  logic             transfer;
  logic             slice_area;
  logic             mapped;
  logic             refused;
  logic             error_first;
  logic             phase_write;
  logic             phase_read;
  logic [9:0]       phase_number;

  // Data phase decode
  logic             phase_slice_area;
  logic [1:0]       phase_slice;
  logic [2:0]       phase_register;
  logic [3:0]       write_slice;
  logic [3:0]       start_write;
  logic [3:0]       abort_write;

  // Slice registers and command state
  logic [3:0][24:0] base_low;
  logic [3:0][7:0]  base_high;
  logic [3:0][19:0] length;
  logic [3:0][1:0]  layout_field;
  logic [3:0]       abort_pending;
  logic [3:0]       start_ignored;
  logic [3:0][1:0]  settle;
  logic [3:0]       settled;
  logic [3:0]       busy_read;
  logic [3:0]       start_accept;
  logic [3:0]       abort_launch;

  // ------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------

  assign transfer   = hsel & hready & htrans[1];
  assign slice_area = (haddr[11:7] == 5'b00010) & (haddr[4:2] != 3'd7);

  always_comb begin
    case (haddr[11:2])
      NUMBER_ID,
      NUMBER_CONFIG,
      NUMBER_CORE_STATUS,
      NUMBER_VERTICES,
      NUMBER_BEATS,
      NUMBER_BURSTS,
      NUMBER_RREADY_LOW: mapped = 1'b1;
      default:           mapped = slice_area;
    endcase
  end

  // Only aligned 32-bit transfers to a mapped register are taken.
  assign refused = transfer & ~(mapped & (hsize == 3'b010) & (haddr[1:0] == 2'b00));

  // Responses: an ERROR takes one cycle with hreadyout low and one with it
  // high, both with hresp high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
      error_first  <= 1'b0;
      phase_write  <= 1'b0;
      phase_read   <= 1'b0;
      phase_number <= 10'd0;
    end else begin
      hreadyout   <= ~refused;
      hresp       <= refused | error_first;
      error_first <= refused;
      phase_write <= transfer & ~refused & hwrite;
      phase_read  <= transfer & ~refused & ~hwrite;
      if (transfer)
        phase_number <= haddr[11:2];
    end
  end

  // ------------------------------------------------------------
  // Data phase
  // ------------------------------------------------------------

  assign phase_slice_area = (phase_number[9:5] == 5'b00010);
  assign phase_slice      = phase_number[4:3];
  assign phase_register   = phase_number[2:0];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_slice[s] = phase_write & phase_slice_area & (phase_slice == 2'(s));
      start_write[s] = write_slice[s] & (phase_register == SLICE_CONTROL) & hwdata[0];
      abort_write[s] = write_slice[s] & (phase_register == SLICE_CONTROL) & hwdata[1];
    end
  end

  // ------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------

  // A slice reads as busy while its stream runs, while a command for it is
  // on its way, and until the second snapshot taken after an accepted
  // START or after hresetn. Only the second is sure to postdate the change.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      settled[s]      = (settle[s] == 2'd0);
      busy_read[s]    = busy[s] | ~settled[s] | ~command_idle[s] | abort_pending[s];
      start_accept[s] = start_write[s] & ~abort_write[s] & ~busy_read[s] & core_ready_sync;
      abort_launch[s] = abort_pending[s] & command_idle[s];
      launch[s]       = start_accept[s] | abort_launch[s];
      launch_start[s] = start_accept[s];
      launch_abort[s] = abort_launch[s];
      base[s]         = {base_high[s], base_low[s]};
      lines[s]        = length[s];
      layout[s]       = layout_field[s];
    end
  end

  always_ff @(posedge hclk) begin
    for (int s = 0; s < 4; s++) begin
      if (!hresetn) begin
        base_low[s]      <= 25'd0;
        base_high[s]     <= 8'd0;
        length[s]        <= 20'd0;
        layout_field[s]  <= 2'd0;
        abort_pending[s] <= 1'b0;
        start_ignored[s] <= 1'b0;
        settle[s]        <= 2'd2;
      end else begin
        // Descriptor
        if (write_slice[s] && phase_register == SLICE_BASE_LO)
          base_low[s] <= hwdata[31:7];
        if (write_slice[s] && phase_register == SLICE_BASE_HI)
          base_high[s] <= hwdata[7:0];
        if (write_slice[s] && phase_register == SLICE_LENGTH)
          length[s] <= hwdata[19:0];
        if (write_slice[s] && phase_register == SLICE_LAYOUT)
          layout_field[s] <= hwdata[1:0];

        // ABORT waits for an idle handshake
        abort_pending[s] <= (abort_pending[s] & ~abort_launch[s]) | abort_write[s];

        // START_IGNORED
        if (start_accept[s])
          start_ignored[s] <= 1'b0;
        else if (start_write[s])
          start_ignored[s] <= 1'b1;

        // Settling after a START: 3 until its handshake ends, then two snapshots
        if (!core_ready_sync)
          settle[s] <= 2'd0;
        else if (start_accept[s])
          settle[s] <= 2'd3;
        else if (settle[s] == 2'd3 && command_idle[s])
          settle[s] <= 2'd2;
        else if (settle[s] != 2'd3 && !settled[s] && capture && command_idle[s])
          settle[s] <= settle[s] - 2'd1;
      end
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------

  always_comb begin
    hrdata = 32'd0;
    if (phase_read && !phase_slice_area) begin
      case (phase_number)
        NUMBER_ID:          hrdata = IDENTITY;
        NUMBER_CONFIG:      hrdata = CONFIGURATION;
        NUMBER_CORE_STATUS: hrdata = {31'd0, core_ready_sync};
        NUMBER_VERTICES:    hrdata = vertex_count;
        NUMBER_BEATS:       hrdata = beat_count;
        NUMBER_BURSTS:      hrdata = burst_count;
        NUMBER_RREADY_LOW:  hrdata = rready_low_count;
        default:            hrdata = 32'd0;
      endcase
    end else if (phase_read) begin
      case (phase_register)
        SLICE_BASE_LO:  hrdata = {base_low[phase_slice], 7'd0};
        SLICE_BASE_HI:  hrdata = {24'd0, base_high[phase_slice]};
        SLICE_LENGTH:   hrdata = {12'd0, length[phase_slice]};
        SLICE_LAYOUT:   hrdata = {30'd0, layout_field[phase_slice]};
        SLICE_STATUS:   hrdata = {23'd0, start_ignored[phase_slice], 1'b0,
                                  settled[phase_slice] ? error[phase_slice] : 3'd0, 2'd0,
                                  done[phase_slice] & settled[phase_slice], busy_read[phase_slice]};
        SLICE_VERTICES: hrdata = {16'd0, settled[phase_slice] ? vertices[phase_slice] : 16'd0};
        default:        hrdata = 32'd0;
      endcase
    end
  end

endmodule
