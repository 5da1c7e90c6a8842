// ---------------------------------------------------------------------------
// result_writer_tb.sv : stored values and decisions against a model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module result_writer_tb;

  import tdec_pkg::WINDOW;

  localparam int CYCLES    = 20000;
  localparam int SIDE_BITS = 7;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic                 half_start = 1'b0;
  logic                 half_natural = 1'b0;
  logic                 result_valid = 1'b0;
  logic [12:0]          result_step = '0;
  logic [8:0]           result_extrinsic = '0;
  logic                 result_hd = 1'b0;
  logic [SIDE_BITS-1:0] result_side = '0;
  logic                 backward_step;
  logic                 backward_window_end;
  logic [12:0]          backward_position = '0;
  logic                 write_valid;
  logic [12:0]          write_position;
  logic [9:0]           write_field;
  logic                 decision_valid;
  logic                 decision_hd;
  logic                 decision_previous;
  logic                 decision_window_end;

  result_writer #(
    .SIDE_BITS (SIDE_BITS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .half_start          (half_start),
    .half_natural        (half_natural),
    .result_valid        (result_valid),
    .result_step         (result_step),
    .result_extrinsic    (result_extrinsic),
    .result_hd           (result_hd),
    .result_side         (result_side),
    .backward_step       (backward_step),
    .backward_window_end (backward_window_end),
    .backward_position   (backward_position),
    .write_valid         (write_valid),
    .write_position      (write_position),
    .write_field         (write_field),
    .decision_valid      (decision_valid),
    .decision_hd         (decision_hd),
    .decision_previous   (decision_previous),
    .decision_window_end (decision_window_end)
  );

  // -------------------------------------------------------------------------
  // Model
  // -------------------------------------------------------------------------

  // The natural half stores sat9(Ls + Le) with the hard decision above it,
  // the interleaved half Le at the position that the interleaver gives.
  function automatic logic [8:0] saturate(int value);
    if (value > 255) begin
      return 9'(255);
    end else if (value < -256) begin
      return 9'(-256);
    end
    return 9'(value);
  endfunction

  int errors = 0;
  int low_saturations = 0;
  int high_saturations = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t CHECK FAIL: %s", $time, message);
    end
  endfunction

  logic        natural = 1'b0;
  int          window_start = 0;
  logic        expect_write = 1'b0;
  logic        expect_decision = 1'b0;
  logic [12:0] expect_position = '0;
  logic [9:0]  expect_field = '0;
  logic        expect_hd = 1'b0;
  logic        expect_previous = 1'b0;
  logic        expect_window_end = 1'b0;

  // Inputs change 1 ns after the rising edge, the backward outputs are
  // sampled 1 ns later and the registers 1 ns after the next edge.
  task automatic step();
    logic window_end;
    int   value;
    #1;
    window_end = (int'(result_step) == window_start);
    if (backward_step !== (result_valid && !natural) || backward_window_end !== window_end) begin
      fail($sformatf("backward_step %b window_end %b", backward_step, backward_window_end));
    end
    expect_write    = result_valid;
    expect_decision = result_valid && natural;
    if (result_valid) begin
      value             = int'($signed(result_side[5:0])) + int'($signed(result_extrinsic));
      expect_position   = natural ? result_step : backward_position;
      expect_field      = {result_hd, natural ? saturate(value) : result_extrinsic};
      expect_hd         = result_hd;
      expect_previous   = result_side[6];
      expect_window_end = window_end;
      if (natural && value < -256) begin
        low_saturations++;
      end
      if (natural && value > 255) begin
        high_saturations++;
      end
    end
    if (half_start) begin
      natural      = half_natural;
      window_start = 0;
    end else if (result_valid && window_end) begin
      window_start = (window_start + WINDOW) % 8192;
    end
    @(posedge clk);
    #1;
    if (write_valid !== expect_write || decision_valid !== expect_decision) begin
      fail($sformatf("write_valid %b decision_valid %b, expected %b %b", write_valid, decision_valid,
                     expect_write, expect_decision));
    end
    if (write_valid && (write_position !== expect_position || write_field !== expect_field)) begin
      fail($sformatf("write of %0d field %03h, expected %0d field %03h", write_position, write_field,
                     expect_position, expect_field));
    end
    if (decision_valid && (decision_hd !== expect_hd || decision_previous !== expect_previous
                           || decision_window_end !== expect_window_end)) begin
      fail($sformatf("decision %b %b %b, expected %b %b %b", decision_hd, decision_previous, decision_window_end,
                     expect_hd, expect_previous, expect_window_end));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Results come in window order from the top step down, with random
  // extrinsic values that often sit at either end of their range.
  initial begin
    int next_step;
    int top;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step();

    top = WINDOW - 1;
    next_step = top;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      half_start   = (cycle % 2000 == 0);
      half_natural = (cycle % 4000 < 2000);
      if (half_start) begin
        top       = WINDOW - 1;
        next_step = top;
      end
      result_valid      = !half_start && ($urandom_range(99) < 80);
      result_step       = 13'(next_step);
      result_hd         = 1'($urandom);
      result_side       = SIDE_BITS'($urandom);
      backward_position = 13'($urandom);
      case ($urandom_range(3))
        0:       result_extrinsic = 9'h100 + 9'($urandom_range(8));
        1:       result_extrinsic = 9'h0ff - 9'($urandom_range(8));
        default: result_extrinsic = 9'($urandom);
      endcase
      step();
      if (result_valid) begin
        if (next_step == top - (WINDOW - 1)) begin
          top       = top + WINDOW;
          next_step = top;
        end else begin
          next_step--;
        end
      end
    end

    $display("natural results saturated low %0d times and high %0d times", low_saturations, high_saturations);
    if (low_saturations == 0 || high_saturations == 0) begin
      fail("no result reached both saturation limits");
    end
    if (errors == 0) begin
      $display("UNIT PASS result_writer");
    end else begin
      $display("UNIT FAIL result_writer errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL result_writer watchdog");
    $finish;
  end

endmodule
