// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 5;
`endif
  localparam real PERIOD    = 40.0;
  localparam int  MOST_BITS = 8192;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================

`ifdef SCAN_TOP
  tdec_pool dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (1'b0),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  tdec_subdecoder dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Every flop starts unknown, so the first known bit at a scan output comes
  // out after exactly as many shifts as the chain has flops.
  logic [31:0] lfsr  [CHAINS];
  logic        sent  [CHAINS][MOST_BITS];
  logic        seen  [CHAINS][MOST_BITS];
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MOST_BITS) begin
      $display("scan_shift.error=give +cycles=N, at most %0d", MOST_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1357_9bdf ^ (chain * 32'h0101_0107);
    end

    // The reset synchronizers are off the chains and release their domains
    // on the second edge with the port reset high. Shift only after that.
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    // =========================================================================
    // Compare
    // =========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      length     = -1;
      compared   = 0;
      mismatches = 0;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) length = cycle;
      end
      if (length >= 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== sent[chain][cycle - length]) mismatches++;
        end
      end
      $display("scan_shift.chain=%0d length=%0d compared=%0d mismatches=%0d", chain, length, compared, mismatches);
    end
    $display("scan_shift.cycles=%0d", cycles);
    $finish;
  end

endmodule
