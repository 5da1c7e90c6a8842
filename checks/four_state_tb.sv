// ---------------------------------------------------------------------------
// four_state_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 11.36;
  localparam real APB_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  IDLE_CYCLES  = 400;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  wire        desc_tready;
  wire        llr_tready;
  wire [31:0] dec_tdata;
  wire        dec_tvalid;
  wire        dec_tlast;
  wire [8:0]  dec_tuser;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [23:0] scan_out;

  // ===========================================================================
  // Pool with idle inputs
  // ===========================================================================

  tdec_pool dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .desc_tdata  (64'd0),
    .desc_tvalid (1'b0),
    .desc_tready (desc_tready),
    .desc_tlast  (1'b0),
    .llr_tdata   (64'd0),
    .llr_tvalid  (1'b0),
    .llr_tready  (llr_tready),
    .llr_tlast   (1'b0),
    .dec_tdata   (dec_tdata),
    .dec_tvalid  (dec_tvalid),
    .dec_tready  (1'b1),
    .dec_tlast   (dec_tlast),
    .dec_tuser   (dec_tuser),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  // The APB clock runs with an offset, since the two clocks are unrelated.
  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // ===========================================================================
  // Reset and checks
  // ===========================================================================

  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{"desc_tready", "llr_tready", "dec_tvalid", "dec_tlast", "dec_tuser",
                             "apb_pready", "apb_pslverr"};
  int    unknown [OUTPUTS];
  real   first   [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(apb_pslverr), $isunknown(apb_pready), $isunknown(dec_tuser),
            $isunknown(dec_tlast), $isunknown(dec_tvalid), $isunknown(llr_tready),
            $isunknown(desc_tready)};
  endfunction

  // Both resets fall after time zero, so an asynchronous reset sees an edge.
  initial begin
    logic [OUTPUTS-1:0] seen;
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #(CORE_PERIOD / 2 - 0.5);
      seen = unknown_outputs();
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (seen[output_index]) begin
          if (unknown[output_index] == 0) first[output_index] = $realtime;
          unknown[output_index]++;
        end
      end
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      $display("four_state.output=%s unknown_cycles=%0d first_ns=%0.2f", names[output_index],
               unknown[output_index], unknown[output_index] ? first[output_index] : 0.0);
    end
    $display("four_state.cycles=%0d", IDLE_CYCLES);
    $finish;
  end

endmodule
