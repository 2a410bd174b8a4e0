// ============================================================
// gdec.sv : vertex-stream range decoder, spine and four slices
// ============================================================
module gdec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [1:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Vertex port
  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [255:0] vtx_data,
  output logic [1:0]   vtx_keep,
  output logic [3:0]   vtx_slice,
  output logic [1:0]   vtx_last,
  output logic [1:0]   vtx_abort,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Sideband bits of a port beat, cleared by reset
  localparam logic [265:0] SIDEBAND = {256'd0, 10'h3FF};

  // Resets
  logic              axi_rst_n;
  logic              vertex_rst_n;
  logic              status_rst_n;
  logic [3:0]        station_rst_n;
  logic [3:0]        slice_rst_n;
  logic              core_ready;

  // AXI master
  logic              arvalid;
  logic              rready;
  logic [3:0]        fifo_write;
  logic [255:0]      fifo_data;
  logic [3:0]        fifo_flush;
  logic [3:0][3:0]   fifo_count;
  logic [3:0]        word_valid;
  logic [3:0][63:0]  word_data;
  logic              burst_accepted;
  logic              rready_low;

  // Commands
  logic [3:0]        launch;
  logic [3:0]        launch_start;
  logic [3:0]        launch_abort;
  logic [3:0][32:0]  launch_base;
  logic [3:0][19:0]  launch_lines;
  logic [3:0][1:0]   launch_layout;
  logic [3:0]        command_idle;
  logic [3:0]        command_valid;
  logic [3:0]        command_start;
  logic [3:0]        command_abort;
  logic [3:0][32:0]  command_base;
  logic [3:0][19:0]  command_lines;
  logic [3:0][1:0]   command_layout;

  // Stations, spine side
  logic [3:0]        cfg_start;
  logic [3:0]        cfg_abort;
  logic [3:0][19:0]  cfg_lines;
  logic [3:0][1:0]   cfg_layout;
  logic [3:0]        credit;
  logic [3:0]        slice_busy;
  logic [3:0]        slice_done;
  logic [3:0][2:0]   slice_error;
  logic [3:0][15:0]  slice_vertices;
  logic [3:0]        vertex_valid;
  logic [3:0]        vertex_ready;
  logic [3:0][129:0] vertex_record;

  // Stations, slice side
  logic [3:0]        str_valid;
  logic [3:0][63:0]  str_data;
  logic [3:0]        str_credit;
  logic [3:0]        vtx_valid_slice;
  logic [3:0]        vtx_ready_slice;
  logic [3:0][127:0] vtx_data_slice;
  logic [3:0]        vtx_last_slice;
  logic [3:0]        vtx_abort_slice;
  logic [3:0]        cfg_start_slice;
  logic [3:0]        cfg_abort_slice;
  logic [3:0][1:0]   cfg_layout_slice;
  logic [3:0][19:0]  cfg_lines_slice;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_done;
  logic [3:0][2:0]   sts_error;
  logic [3:0][15:0]  sts_vertices;

  // Merge and port
  logic              merged_valid;
  logic              merged_ready;
  logic [265:0]      merged_beat;
  logic              port_valid;
  logic [265:0]      port_beat;

  // Status
  logic              core_ready_sync;
  logic              capture;
  logic [3:0]        stream_busy;
  logic [3:0]        stream_done;
  logic [3:0][2:0]   stream_error;
  logic [3:0]        status_busy;
  logic [3:0]        status_done;
  logic [3:0][2:0]   status_error;
  logic [3:0][15:0]  status_vertices;
  logic [31:0]       vertex_count;
  logic [31:0]       beat_count;
  logic [31:0]       burst_count;
  logic [31:0]       rready_low_count;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------

  gdec_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .axi_rst_n     (axi_rst_n),
    .vertex_rst_n  (vertex_rst_n),
    .status_rst_n  (status_rst_n),
    .station_rst_n (station_rst_n),
    .slice_rst_n   (slice_rst_n),
    .core_ready    (core_ready),
    .arvalid       (arvalid),
    .rready        (rready),
    .vertex_valid  (port_valid),
    .axi_arvalid   (axi_arvalid),
    .axi_rready    (axi_rready),
    .vtx_valid     (vtx_valid)
  );

  // ------------------------------------------------------------
  // Register file and crossings
  // ------------------------------------------------------------

  gdec_regfile u_regfile (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (ahb_hsel),
    .haddr            (ahb_haddr),
    .htrans           (ahb_htrans),
    .hwrite           (ahb_hwrite),
    .hsize            (ahb_hsize),
    .hwdata           (ahb_hwdata),
    .hready           (ahb_hready),
    .hreadyout        (ahb_hreadyout),
    .hrdata           (ahb_hrdata),
    .hresp            (ahb_hresp),
    .launch           (launch),
    .launch_start     (launch_start),
    .launch_abort     (launch_abort),
    .base             (launch_base),
    .lines            (launch_lines),
    .layout           (launch_layout),
    .command_idle     (command_idle),
    .core_ready_sync  (core_ready_sync),
    .capture          (capture),
    .busy             (status_busy),
    .done             (status_done),
    .error            (status_error),
    .vertices         (status_vertices),
    .vertex_count     (vertex_count),
    .beat_count       (beat_count),
    .burst_count      (burst_count),
    .rready_low_count (rready_low_count)
  );

  gdec_cmd_cdc u_command0 (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .launch         (launch[0]),
    .launch_start   (launch_start[0]),
    .launch_abort   (launch_abort[0]),
    .launch_base    (launch_base[0]),
    .launch_lines   (launch_lines[0]),
    .launch_layout  (launch_layout[0]),
    .idle           (command_idle[0]),
    .clk            (clk),
    .core_ready     (core_ready),
    .command_valid  (command_valid[0]),
    .command_start  (command_start[0]),
    .command_abort  (command_abort[0]),
    .command_base   (command_base[0]),
    .command_lines  (command_lines[0]),
    .command_layout (command_layout[0])
  );

  gdec_cmd_cdc u_command1 (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .launch         (launch[1]),
    .launch_start   (launch_start[1]),
    .launch_abort   (launch_abort[1]),
    .launch_base    (launch_base[1]),
    .launch_lines   (launch_lines[1]),
    .launch_layout  (launch_layout[1]),
    .idle           (command_idle[1]),
    .clk            (clk),
    .core_ready     (core_ready),
    .command_valid  (command_valid[1]),
    .command_start  (command_start[1]),
    .command_abort  (command_abort[1]),
    .command_base   (command_base[1]),
    .command_lines  (command_lines[1]),
    .command_layout (command_layout[1])
  );

  gdec_cmd_cdc u_command2 (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .launch         (launch[2]),
    .launch_start   (launch_start[2]),
    .launch_abort   (launch_abort[2]),
    .launch_base    (launch_base[2]),
    .launch_lines   (launch_lines[2]),
    .launch_layout  (launch_layout[2]),
    .idle           (command_idle[2]),
    .clk            (clk),
    .core_ready     (core_ready),
    .command_valid  (command_valid[2]),
    .command_start  (command_start[2]),
    .command_abort  (command_abort[2]),
    .command_base   (command_base[2]),
    .command_lines  (command_lines[2]),
    .command_layout (command_layout[2])
  );

  gdec_cmd_cdc u_command3 (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .launch         (launch[3]),
    .launch_start   (launch_start[3]),
    .launch_abort   (launch_abort[3]),
    .launch_base    (launch_base[3]),
    .launch_lines   (launch_lines[3]),
    .launch_layout  (launch_layout[3]),
    .idle           (command_idle[3]),
    .clk            (clk),
    .core_ready     (core_ready),
    .command_valid  (command_valid[3]),
    .command_start  (command_start[3]),
    .command_abort  (command_abort[3]),
    .command_base   (command_base[3]),
    .command_lines  (command_lines[3]),
    .command_layout (command_layout[3])
  );

  gdec_status_cdc u_status (
    .clk              (clk),
    .rst_n            (status_rst_n),
    .core_ready       (core_ready),
    .stream_busy      (stream_busy),
    .stream_done      (stream_done),
    .stream_error     (stream_error),
    .stream_vertices  (slice_vertices),
    .burst_accepted   (burst_accepted),
    .rready_low       (rready_low),
    .port_valid       (port_valid),
    .port_ready       (vtx_ready),
    .port_keep        (port_beat[1:0]),
    .port_abort       (port_beat[9:8]),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .core_ready_sync  (core_ready_sync),
    .capture          (capture),
    .busy             (status_busy),
    .done             (status_done),
    .error            (status_error),
    .vertices         (status_vertices),
    .vertex_count     (vertex_count),
    .beat_count       (beat_count),
    .burst_count      (burst_count),
    .rready_low_count (rready_low_count)
  );

  // ------------------------------------------------------------
  // AXI master, south end
  // ------------------------------------------------------------

  gdec_axi_master u_axi (
    .clk            (clk),
    .rst_n          (axi_rst_n),
    .arvalid        (arvalid),
    .arready        (axi_arready),
    .araddr         (axi_araddr),
    .arid           (axi_arid),
    .rvalid         (axi_rvalid),
    .rready         (rready),
    .rdata          (axi_rdata),
    .rid            (axi_rid),
    .rresp          (axi_rresp),
    .rlast          (axi_rlast),
    .command_valid  (command_valid),
    .command_start  (command_start),
    .command_abort  (command_abort),
    .command_base   (command_base),
    .command_lines  (command_lines),
    .command_layout (command_layout),
    .cfg_start      (cfg_start),
    .cfg_abort      (cfg_abort),
    .cfg_lines      (cfg_lines),
    .cfg_layout     (cfg_layout),
    .credit         (credit),
    .slice_busy     (slice_busy),
    .slice_done     (slice_done),
    .slice_error    (slice_error),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_flush     (fifo_flush),
    .fifo_count     (fifo_count),
    .stream_busy    (stream_busy),
    .stream_done    (stream_done),
    .stream_error   (stream_error),
    .burst_accepted (burst_accepted),
    .rready_low     (rready_low)
  );

  // Every burst is INCR of four 32-byte beats
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  // ------------------------------------------------------------
  // Beat FIFOs and serializers
  // ------------------------------------------------------------

  gdec_beat_fifo u_fifo0 (
    .clk        (clk),
    .rst_n      (station_rst_n[0]),
    .flush      (fifo_flush[0]),
    .write      (fifo_write[0]),
    .write_data (fifo_data),
    .count      (fifo_count[0]),
    .word_valid (word_valid[0]),
    .word_data  (word_data[0])
  );

  gdec_beat_fifo u_fifo1 (
    .clk        (clk),
    .rst_n      (station_rst_n[1]),
    .flush      (fifo_flush[1]),
    .write      (fifo_write[1]),
    .write_data (fifo_data),
    .count      (fifo_count[1]),
    .word_valid (word_valid[1]),
    .word_data  (word_data[1])
  );

  gdec_beat_fifo u_fifo2 (
    .clk        (clk),
    .rst_n      (station_rst_n[2]),
    .flush      (fifo_flush[2]),
    .write      (fifo_write[2]),
    .write_data (fifo_data),
    .count      (fifo_count[2]),
    .word_valid (word_valid[2]),
    .word_data  (word_data[2])
  );

  gdec_beat_fifo u_fifo3 (
    .clk        (clk),
    .rst_n      (station_rst_n[3]),
    .flush      (fifo_flush[3]),
    .write      (fifo_write[3]),
    .write_data (fifo_data),
    .count      (fifo_count[3]),
    .word_valid (word_valid[3]),
    .word_data  (word_data[3])
  );

  // ------------------------------------------------------------
  // Slice stations
  // ------------------------------------------------------------

  gdec_station u_station0 (
    .clk           (clk),
    .rst_n         (station_rst_n[0]),
    .str_valid_in  (word_valid[0]),
    .str_data_in   (word_data[0]),
    .credit        (credit[0]),
    .start         (cfg_start[0]),
    .abort         (cfg_abort[0]),
    .layout        (cfg_layout[0]),
    .lines         (cfg_lines[0]),
    .busy          (slice_busy[0]),
    .done          (slice_done[0]),
    .error         (slice_error[0]),
    .vertices      (slice_vertices[0]),
    .vertex_valid  (vertex_valid[0]),
    .vertex_ready  (vertex_ready[0]),
    .vertex_record (vertex_record[0]),
    .str_valid     (str_valid[0]),
    .str_data      (str_data[0]),
    .str_credit    (str_credit[0]),
    .vtx_valid     (vtx_valid_slice[0]),
    .vtx_ready     (vtx_ready_slice[0]),
    .vtx_data      (vtx_data_slice[0]),
    .vtx_last      (vtx_last_slice[0]),
    .vtx_abort     (vtx_abort_slice[0]),
    .cfg_start     (cfg_start_slice[0]),
    .cfg_abort     (cfg_abort_slice[0]),
    .cfg_layout    (cfg_layout_slice[0]),
    .cfg_lines     (cfg_lines_slice[0]),
    .sts_busy      (sts_busy[0]),
    .sts_done      (sts_done[0]),
    .sts_error     (sts_error[0]),
    .sts_vertices  (sts_vertices[0])
  );

  gdec_station u_station1 (
    .clk           (clk),
    .rst_n         (station_rst_n[1]),
    .str_valid_in  (word_valid[1]),
    .str_data_in   (word_data[1]),
    .credit        (credit[1]),
    .start         (cfg_start[1]),
    .abort         (cfg_abort[1]),
    .layout        (cfg_layout[1]),
    .lines         (cfg_lines[1]),
    .busy          (slice_busy[1]),
    .done          (slice_done[1]),
    .error         (slice_error[1]),
    .vertices      (slice_vertices[1]),
    .vertex_valid  (vertex_valid[1]),
    .vertex_ready  (vertex_ready[1]),
    .vertex_record (vertex_record[1]),
    .str_valid     (str_valid[1]),
    .str_data      (str_data[1]),
    .str_credit    (str_credit[1]),
    .vtx_valid     (vtx_valid_slice[1]),
    .vtx_ready     (vtx_ready_slice[1]),
    .vtx_data      (vtx_data_slice[1]),
    .vtx_last      (vtx_last_slice[1]),
    .vtx_abort     (vtx_abort_slice[1]),
    .cfg_start     (cfg_start_slice[1]),
    .cfg_abort     (cfg_abort_slice[1]),
    .cfg_layout    (cfg_layout_slice[1]),
    .cfg_lines     (cfg_lines_slice[1]),
    .sts_busy      (sts_busy[1]),
    .sts_done      (sts_done[1]),
    .sts_error     (sts_error[1]),
    .sts_vertices  (sts_vertices[1])
  );

  gdec_station u_station2 (
    .clk           (clk),
    .rst_n         (station_rst_n[2]),
    .str_valid_in  (word_valid[2]),
    .str_data_in   (word_data[2]),
    .credit        (credit[2]),
    .start         (cfg_start[2]),
    .abort         (cfg_abort[2]),
    .layout        (cfg_layout[2]),
    .lines         (cfg_lines[2]),
    .busy          (slice_busy[2]),
    .done          (slice_done[2]),
    .error         (slice_error[2]),
    .vertices      (slice_vertices[2]),
    .vertex_valid  (vertex_valid[2]),
    .vertex_ready  (vertex_ready[2]),
    .vertex_record (vertex_record[2]),
    .str_valid     (str_valid[2]),
    .str_data      (str_data[2]),
    .str_credit    (str_credit[2]),
    .vtx_valid     (vtx_valid_slice[2]),
    .vtx_ready     (vtx_ready_slice[2]),
    .vtx_data      (vtx_data_slice[2]),
    .vtx_last      (vtx_last_slice[2]),
    .vtx_abort     (vtx_abort_slice[2]),
    .cfg_start     (cfg_start_slice[2]),
    .cfg_abort     (cfg_abort_slice[2]),
    .cfg_layout    (cfg_layout_slice[2]),
    .cfg_lines     (cfg_lines_slice[2]),
    .sts_busy      (sts_busy[2]),
    .sts_done      (sts_done[2]),
    .sts_error     (sts_error[2]),
    .sts_vertices  (sts_vertices[2])
  );

  gdec_station u_station3 (
    .clk           (clk),
    .rst_n         (station_rst_n[3]),
    .str_valid_in  (word_valid[3]),
    .str_data_in   (word_data[3]),
    .credit        (credit[3]),
    .start         (cfg_start[3]),
    .abort         (cfg_abort[3]),
    .layout        (cfg_layout[3]),
    .lines         (cfg_lines[3]),
    .busy          (slice_busy[3]),
    .done          (slice_done[3]),
    .error         (slice_error[3]),
    .vertices      (slice_vertices[3]),
    .vertex_valid  (vertex_valid[3]),
    .vertex_ready  (vertex_ready[3]),
    .vertex_record (vertex_record[3]),
    .str_valid     (str_valid[3]),
    .str_data      (str_data[3]),
    .str_credit    (str_credit[3]),
    .vtx_valid     (vtx_valid_slice[3]),
    .vtx_ready     (vtx_ready_slice[3]),
    .vtx_data      (vtx_data_slice[3]),
    .vtx_last      (vtx_last_slice[3]),
    .vtx_abort     (vtx_abort_slice[3]),
    .cfg_start     (cfg_start_slice[3]),
    .cfg_abort     (cfg_abort_slice[3]),
    .cfg_layout    (cfg_layout_slice[3]),
    .cfg_lines     (cfg_lines_slice[3]),
    .sts_busy      (sts_busy[3]),
    .sts_done      (sts_done[3]),
    .sts_error     (sts_error[3]),
    .sts_vertices  (sts_vertices[3])
  );

  // ------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------

  gdec_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .str_valid    (str_valid[0]),
    .str_data     (str_data[0]),
    .str_credit   (str_credit[0]),
    .vtx_valid    (vtx_valid_slice[0]),
    .vtx_ready    (vtx_ready_slice[0]),
    .vtx_data     (vtx_data_slice[0]),
    .vtx_last     (vtx_last_slice[0]),
    .vtx_abort    (vtx_abort_slice[0]),
    .cfg_start    (cfg_start_slice[0]),
    .cfg_abort    (cfg_abort_slice[0]),
    .cfg_layout   (cfg_layout_slice[0]),
    .cfg_lines    (cfg_lines_slice[0]),
    .sts_busy     (sts_busy[0]),
    .sts_done     (sts_done[0]),
    .sts_error    (sts_error[0]),
    .sts_vertices (sts_vertices[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  gdec_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .str_valid    (str_valid[1]),
    .str_data     (str_data[1]),
    .str_credit   (str_credit[1]),
    .vtx_valid    (vtx_valid_slice[1]),
    .vtx_ready    (vtx_ready_slice[1]),
    .vtx_data     (vtx_data_slice[1]),
    .vtx_last     (vtx_last_slice[1]),
    .vtx_abort    (vtx_abort_slice[1]),
    .cfg_start    (cfg_start_slice[1]),
    .cfg_abort    (cfg_abort_slice[1]),
    .cfg_layout   (cfg_layout_slice[1]),
    .cfg_lines    (cfg_lines_slice[1]),
    .sts_busy     (sts_busy[1]),
    .sts_done     (sts_done[1]),
    .sts_error    (sts_error[1]),
    .sts_vertices (sts_vertices[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  gdec_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .str_valid    (str_valid[2]),
    .str_data     (str_data[2]),
    .str_credit   (str_credit[2]),
    .vtx_valid    (vtx_valid_slice[2]),
    .vtx_ready    (vtx_ready_slice[2]),
    .vtx_data     (vtx_data_slice[2]),
    .vtx_last     (vtx_last_slice[2]),
    .vtx_abort    (vtx_abort_slice[2]),
    .cfg_start    (cfg_start_slice[2]),
    .cfg_abort    (cfg_abort_slice[2]),
    .cfg_layout   (cfg_layout_slice[2]),
    .cfg_lines    (cfg_lines_slice[2]),
    .sts_busy     (sts_busy[2]),
    .sts_done     (sts_done[2]),
    .sts_error    (sts_error[2]),
    .sts_vertices (sts_vertices[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  gdec_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .str_valid    (str_valid[3]),
    .str_data     (str_data[3]),
    .str_credit   (str_credit[3]),
    .vtx_valid    (vtx_valid_slice[3]),
    .vtx_ready    (vtx_ready_slice[3]),
    .vtx_data     (vtx_data_slice[3]),
    .vtx_last     (vtx_last_slice[3]),
    .vtx_abort    (vtx_abort_slice[3]),
    .cfg_start    (cfg_start_slice[3]),
    .cfg_abort    (cfg_abort_slice[3]),
    .cfg_layout   (cfg_layout_slice[3]),
    .cfg_lines    (cfg_lines_slice[3]),
    .sts_busy     (sts_busy[3]),
    .sts_done     (sts_done[3]),
    .sts_error    (sts_error[3]),
    .sts_vertices (sts_vertices[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // The spine's own chains are stitched during layout, so the RTL ties
  // their outputs low.
  assign scan_out[19:16] = 4'd0;

  // ------------------------------------------------------------
  // Merge and vertex port, north end
  // ------------------------------------------------------------

  gdec_merge u_merge (
    .clk       (clk),
    .rst_n     (vertex_rst_n),
    .in_valid  (vertex_valid),
    .in_ready  (vertex_ready),
    .in_record (vertex_record),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_beat  (merged_beat)
  );

  gdec_skid #(
    .WIDTH      (266),
    .RESET_MASK (SIDEBAND)
  ) u_port (
    .clk       (clk),
    .rst_n     (vertex_rst_n),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_beat),
    .out_valid (port_valid),
    .out_ready (vtx_ready),
    .out_data  (port_beat)
  );

  assign vtx_data  = port_beat[265:10];
  assign vtx_abort = port_beat[9:8];
  assign vtx_last  = port_beat[7:6];
  assign vtx_slice = port_beat[5:2];
  assign vtx_keep  = port_beat[1:0];

endmodule
