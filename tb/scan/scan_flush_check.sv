// ============================================================
// scan_flush_check.sv : pattern source and compare for scan chains
// ============================================================

`timescale 1ns/1ps

module scan_flush_check #(
  parameter int CHAINS = 4,
  parameter int FIRST  = 0
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              finished,
  output int                failures
);

  localparam int          PATTERN_MAX  = 4096;
  localparam int          TABLE_SIZE   = 64;
  localparam logic [7:0]  FIXED_BITS   = 8'b0011_0101;
  localparam int          FIXED_REPEAT = 4;

  // Chain table from the netlist trace: bit 24 inversion, [23:0] length
  logic [31:0]            chain_table [TABLE_SIZE];
  string                  table_path;
  int                     pattern_bits;
  int                     seed;
  int                     longest;

  bit [PATTERN_MAX-1:0]   pattern    [CHAINS];
  int                     compared   [CHAINS];
  int                     first_bad  [CHAINS];
  logic                   bad_value  [CHAINS];
  int                     unknowns   [CHAINS];
  int                     mismatches [CHAINS];
  int                     step;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // ------------------------------------------------------------
  // Table and patterns
  // ------------------------------------------------------------

  initial begin
    logic [31:0] random_state;

    finished = 1'b0;
    failures = 0;
    step     = 0;
    scan_in  = '0;
    if (!$value$plusargs("chains=%s", table_path))
      table_path = "chains.hex";
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pattern_bits = (pattern_bits > PATTERN_MAX) ? PATTERN_MAX : pattern_bits;
    pattern_bits = (pattern_bits < 8 * FIXED_REPEAT) ? 8 * FIXED_REPEAT : pattern_bits;
    for (int entry = 0; entry < TABLE_SIZE; entry++)
      chain_table[entry] = '0;
    $readmemh(table_path, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (FIRST + chain + 1);
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (bit_index < 8 * FIXED_REPEAT) begin
          pattern[chain][bit_index] = FIXED_BITS[7 - bit_index % 8];
        end else begin
          random_state = next_random(random_state);
          pattern[chain][bit_index] = random_state[16];
        end
      end
      compared[chain]   = 0;
      unknowns[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      if (chain_table[FIRST + chain][23:0] > longest)
        longest = chain_table[FIRST + chain][23:0];
    end
  end

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------

  // Both happen half a period from the rising edge: the output then
  // holds the last edge's shift, and the next input has half a period
  // of setup.
  always @(negedge clock) begin
    if (!finished) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        logic invert;
        logic expected;

        length = chain_table[FIRST + chain][23:0];
        invert = chain_table[FIRST + chain][24];
        if (length > 0 && step >= length && step < length + pattern_bits) begin
          expected = pattern[chain][step - length] ^ invert;
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (first_bad[chain] < 0 && scan_out[chain] !== expected) begin
            first_bad[chain] = step - length;
            bad_value[chain] = scan_out[chain];
          end
        end
        scan_in[chain] = pattern[chain][step % pattern_bits];
      end
      step++;
      if (step > longest + pattern_bits)
        report();
    end
  end

  // ------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------

  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      string polarity;

      length   = chain_table[FIRST + chain][23:0];
      polarity = chain_table[FIRST + chain][24] ? "inverting    " : "non-inverting";
      if (length == 0) begin
        $display("FAIL  chain %2d  no traced length", FIRST + chain);
        failures++;
      end else if (unknowns[chain] > 0 || mismatches[chain] > 0 || compared[chain] != pattern_bits) begin
        $display("FAIL  chain %2d  %5d flip-flops  %s  %0d of %0d bits wrong, %0d unknown, first at bit %0d (read %b)",
                 FIRST + chain, length, polarity, mismatches[chain] + unknowns[chain], compared[chain],
                 unknowns[chain], first_bad[chain], bad_value[chain]);
        failures++;
      end else begin
        $display("PASS  chain %2d  %5d flip-flops  %s  %0d bits compared",
                 FIRST + chain, length, polarity, compared[chain]);
      end
    end
    finished = 1'b1;
  endtask

endmodule
