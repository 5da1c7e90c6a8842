// ---------------------------------------------------------------------------
// step_feeder_tb.sv : step order under engine back-pressure
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module step_feeder_tb;

  import tdec_pkg::WINDOW;

  localparam int HALVES     = 60;
  localparam int SIDE_BITS  = 7;
  localparam int ENTRY_BITS = 9 + 6 + SIDE_BITS;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // -------------------------------------------------------------------------
  // Two feeders on the same half commands
  // -------------------------------------------------------------------------

  // Feeder 0 has an engine that is always ready, feeder 1 one that takes a
  // step in about half of the cycles. The engine must see the same steps in
  // the same order from both.
  logic        half_start = 1'b0;
  logic        half_first = 1'b0;
  logic [12:0] length = '0;
  logic [11:0][5:0] tail_llr;

  logic [1:0]                 engine_ready;
  logic [1:0]                 engine_valid;
  logic [1:0][8:0]            engine_lsa;
  logic [1:0][5:0]            engine_lp;
  logic [1:0][SIDE_BITS-1:0]  engine_side;

  // The data of a word or position is a fixed scramble of its address.
  function automatic logic [53:0] llr_of(logic [10:0] word);
    return {word, word ^ 11'h5a3, word ^ 11'h1c6, word ^ 11'h739, word[9:0]} ^ 54'h2a_5c3e_91d7_04b6;
  endfunction

  function automatic logic [9:0] field_of(logic [12:0] position);
    return position[9:0] ^ {position[12:10], 7'h35} ^ 10'h2c9;
  endfunction

  for (genvar feeder = 0; feeder < 2; feeder++) begin : g_feeder
    logic        llr_read_valid;
    logic [10:0] llr_read_word;
    logic [53:0] llr_macro;
    logic [53:0] llr_word;
    logic        store_read_valid;
    logic [12:0] store_read_position;
    logic [9:0]  store_macro;
    logic [9:0]  store_field;

    step_feeder #(
      .SIDE_BITS (SIDE_BITS)
    ) u_feeder (
      .clk                  (clk),
      .rst_n                (rst_n),
      .half_start           (half_start),
      .half_natural         (1'b1),
      .half_first           (half_first),
      .length               (length),
      .drain_active         (1'b0),
      .drain_issued         (13'd0),
      .throttled            (),
      .llr_read_valid       (llr_read_valid),
      .llr_read_word        (llr_read_word),
      .llr_word             (llr_word),
      .tail_llr             (tail_llr),
      .store_read_valid     (store_read_valid),
      .store_read_position  (store_read_position),
      .store_field          (store_field),
      .interleaver_restart  (),
      .interleaver_begin    (),
      .interleaver_last     (),
      .interleaver_step     (),
      .interleaver_capture  (),
      .interleaved_position (13'd0),
      .engine_valid         (engine_valid[feeder]),
      .engine_ready         (engine_ready[feeder]),
      .engine_lsa           (engine_lsa[feeder]),
      .engine_lp            (engine_lp[feeder]),
      .engine_side          (engine_side[feeder])
    );

    // Both memories answer two cycles after the read and hold their data,
    // as the macro and the register at its pins do.
    always @(posedge clk) begin
      if (llr_read_valid) begin
        llr_macro <= llr_of(llr_read_word);
      end
      if (store_read_valid) begin
        store_macro <= field_of(store_read_position);
      end
      llr_word    <= llr_macro;
      store_field <= store_macro;
    end
  end

  // -------------------------------------------------------------------------
  // Engines
  // -------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] taken [2][$];

  always @(posedge clk) begin
    engine_ready[0] <= 1'b1;
    engine_ready[1] <= ($urandom_range(99) < 45);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int feeder = 0; feeder < 2; feeder++) begin
        if (engine_valid[feeder] && engine_ready[feeder]) begin
          taken[feeder].push_back({engine_side[feeder], engine_lp[feeder], engine_lsa[feeder]});
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t CHECK FAIL: %s", $time, message);
    end
  endfunction

  // Each half sends K steps and the three tail steps.
  initial begin
    int size;
    int waited;
    for (int index = 0; index < 12; index++) begin
      tail_llr[index] = 6'($urandom);
    end
    engine_ready = 2'b01;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int half = 0; half < HALVES; half++) begin
      case (half % 4)
        0:       size = WINDOW + 1 + $urandom_range(3 * WINDOW);
        1:       size = 40 + 8 * $urandom_range(60);
        2:       size = 512 + 16 * $urandom_range(100);
        default: size = WINDOW * (2 + $urandom_range(10)) + $urandom_range(2);
      endcase
      taken[0].delete();
      taken[1].delete();
      half_start <= 1'b1;
      half_first <= (half % 3 == 0);
      length     <= 13'(size);
      @(posedge clk);
      half_start <= 1'b0;
      waited = 0;
      while ((taken[0].size() < size + 3 || taken[1].size() < size + 3) && waited < 8 * size + 200) begin
        @(posedge clk);
        waited++;
      end
      repeat (10) @(posedge clk);
      if (taken[0].size() != size + 3 || taken[1].size() != size + 3) begin
        fail($sformatf("K %0d: %0d and %0d steps taken, %0d expected", size, taken[0].size(), taken[1].size(), size + 3));
      end
      for (int index = 0; index < taken[0].size() && index < taken[1].size(); index++) begin
        if (taken[0][index] !== taken[1][index]) begin
          fail($sformatf("K %0d step %0d: %h with back-pressure, %h without", size, index, taken[1][index], taken[0][index]));
          break;
        end
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS step_feeder %0d halves", HALVES);
    end else begin
      $display("UNIT FAIL step_feeder errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL step_feeder watchdog");
    $finish;
  end

endmodule
