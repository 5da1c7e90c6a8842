// ---------------------------------------------------------------------------
// siso_engine_tb.sv : unit testbench of the max-log-MAP engine
// ---------------------------------------------------------------------------

module siso_engine_tb;

  parameter int WINDOW = 20;

  localparam int SIDE_BITS      = 19;
  localparam int STEP_BITS      = 13;
  localparam int TIMEOUT_CYCLES = 100000;
  localparam int REPORT_LIMIT   = 10;

  // -------------------------------------------------------------------------
  // Engine under test
  // -------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 start = 1'b0;
  logic [STEP_BITS-1:0] length = '0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [8:0]           in_lsa = '0;
  logic [5:0]           in_lp = '0;
  logic [SIDE_BITS-1:0] in_side = '0;
  logic                 out_valid;
  logic [STEP_BITS-1:0] out_step;
  logic [12:0]          out_llr;
  logic [8:0]           out_ext;
  logic                 out_hd;
  logic [SIDE_BITS-1:0] out_side;
  logic                 done;

  always #5 clk = !clk;

  siso_engine #(
    .WINDOW    (WINDOW),
    .SIDE_BITS (SIDE_BITS)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .length    (length),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_lsa    (in_lsa),
    .in_lp     (in_lp),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_step  (out_step),
    .out_llr   (out_llr),
    .out_ext   (out_ext),
    .out_hd    (out_hd),
    .out_side  (out_side),
    .done      (done)
  );

  // -------------------------------------------------------------------------
  // Case data
  // -------------------------------------------------------------------------

  int size;
  int stall;
  int lsa [$];
  int lp [$];
  int side [$];
  int expected_llr [$];
  int expected_ext [$];
  int expected_hd [$];
  int order [$];
  int feed [$];

  int errors;
  int cases;
  longint cycle;

  // -------------------------------------------------------------------------
  // Input driver
  // -------------------------------------------------------------------------

  bit     feeding;
  int     fed;
  longint first_input_cycle;
  longint stall_cycles;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (feeding) begin
      if (in_valid && in_ready) begin
        if (fed == 0) begin
          first_input_cycle = cycle;
        end
        fed = fed + 1;
      end else if (in_ready && !in_valid && (fed > 0)) begin
        stall_cycles = stall_cycles + 1;
      end

      if (in_valid && !in_ready) begin
        in_valid <= 1'b1;
      end else if ((fed < size + 3) && ($urandom_range(999) >= stall)) begin
        in_valid <= 1'b1;
        in_lsa   <= 9'(lsa[feed[fed]]);
        in_lp    <= 6'(lp[feed[fed]]);
        in_side  <= (feed[fed] < size) ? SIDE_BITS'(side[feed[fed]]) : SIDE_BITS'($urandom);
      end else begin
        in_valid <= 1'b0;
        in_lsa   <= 9'($urandom);
        in_lp    <= 6'($urandom);
        in_side  <= SIDE_BITS'($urandom);
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Output monitor
  // -------------------------------------------------------------------------

  int     received;
  bit     done_seen;
  longint last_output_cycle;

  task automatic report(string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH K=%0d W=%0d %s", size, WINDOW, text);
    end
  endtask

  always @(posedge clk) begin
    if (out_valid) begin
      if (!feeding || (received >= size)) begin
        report($sformatf("unexpected output step %0d", out_step));
      end else begin
        int step;
        step = order[received];
        if (int'(out_step) != step) begin
          report($sformatf("output %0d: step %0d, expected %0d", received, out_step, step));
        end else begin
          if (int'($signed(out_llr)) != expected_llr[step]) begin
            report($sformatf("step %0d: llr %0d, expected %0d", step, $signed(out_llr), expected_llr[step]));
          end
          if (int'($signed(out_ext)) != expected_ext[step]) begin
            report($sformatf("step %0d: ext %0d, expected %0d", step, $signed(out_ext), expected_ext[step]));
          end
          if (int'(out_hd) != expected_hd[step]) begin
            report($sformatf("step %0d: hd %0d, expected %0d", step, out_hd, expected_hd[step]));
          end
          if (int'(out_side) != side[step]) begin
            report($sformatf("step %0d: side %0h, expected %0h", step, out_side, side[step]));
          end
        end
      end
      received          = received + 1;
      last_output_cycle = cycle;
    end

    if (done) begin
      if (done_seen || (received != size) || (cycle != last_output_cycle + 1)) begin
        report($sformatf("done after %0d outputs, %0d cycles after the last", received, cycle - last_output_cycle));
      end
      done_seen = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Case sequence
  // -------------------------------------------------------------------------

  // Cycles from the first input step to the last output, inclusive
  function automatic int expected_cycles(int steps);
    int windows;
    int last_length;
    int last_period;
    windows     = (steps + WINDOW - 1) / WINDOW;
    last_length = steps - (windows - 1) * WINDOW;
    last_period = (last_length + 3 > WINDOW) ? last_length + 3 : WINDOW;
    return steps + WINDOW + last_period + 5;
  endfunction

  task automatic load_case(int handle);
    int value [3];
    lsa.delete();
    lp.delete();
    side.delete();
    expected_llr.delete();
    expected_ext.delete();
    expected_hd.delete();
    order.delete();
    feed.delete();
    for (int k = 0; k < size + 3; k++) begin
      if (k < size) begin
        void'($fscanf(handle, "%d %d %d", value[0], value[1], value[2]));
        side.push_back(value[2]);
      end else begin
        void'($fscanf(handle, "%d %d", value[0], value[1]));
      end
      lsa.push_back(value[0]);
      lp.push_back(value[1]);
    end
    for (int k = 0; k < size; k++) begin
      void'($fscanf(handle, "%d %d %d", value[0], value[1], value[2]));
      expected_llr.push_back(value[0]);
      expected_ext.push_back(value[1]);
      expected_hd.push_back(value[2]);
    end
    for (int first = 0; first < size; first += WINDOW) begin
      int last;
      last = (first + WINDOW < size) ? first + WINDOW - 1 : size - 1;
      for (int k = last; k >= first; k--) begin
        order.push_back(k);
      end
      if (last == size - 1) begin
        for (int k = size + 2; k >= size; k--) begin
          feed.push_back(k);
        end
      end
      for (int k = last; k >= first; k--) begin
        feed.push_back(k);
      end
    end
  endtask

  task automatic run_case();
    longint timeout;
    longint active;

    fed          = 0;
    received     = 0;
    done_seen    = 1'b0;
    stall_cycles = 0;
    timeout      = cycle + TIMEOUT_CYCLES;

    @(negedge clk);
    start   <= 1'b1;
    length  <= STEP_BITS'(size);
    feeding <= 1'b1;
    @(negedge clk);
    start   <= 1'b0;

    while (!done_seen && (cycle < timeout)) begin
      @(posedge clk);
    end
    @(negedge clk);
    feeding <= 1'b0;

    active = last_output_cycle - first_input_cycle + 1 - stall_cycles;
    if (!done_seen) begin
      report("no done within the time limit");
    end else if (active != longint'(expected_cycles(size))) begin
      report($sformatf("half took %0d cycles, expected %0d", active, expected_cycles(size)));
    end
    $display("case K=%0d W=%0d stall=%0d: %0d outputs, %0d cycles first input to last output, %0d stalled",
             size, WINDOW, stall, received, active, stall_cycles);
  endtask

  // Reset in the middle of a half, after the first window has come out.
  // Nothing may come out afterwards, and the next case must run normally.
  task automatic abort_case();
    fed       = 0;
    received  = 0;
    done_seen = 1'b0;

    @(negedge clk);
    start   <= 1'b1;
    length  <= STEP_BITS'(size);
    feeding <= 1'b1;
    @(negedge clk);
    start   <= 1'b0;

    while (received < WINDOW) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n   <= 1'b0;
    feeding <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n   <= 1'b1;

    repeat (4 * WINDOW) begin
      @(posedge clk);
      if (out_valid || done || in_ready) begin
        report("engine active after reset");
      end
    end
    $display("case K=%0d W=%0d: reset after %0d inputs and %0d outputs", size, WINDOW, fed, received);
  endtask

  initial begin
    string path;
    int    handle;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      void'($fscanf(handle, "%d %d", size, stall));
      if (size == 0) begin
        break;
      end
      load_case(handle);
      if (stall < 0) begin
        stall = 0;
        abort_case();
      end else begin
        run_case();
      end
      cases = cases + 1;
    end

    if ((errors == 0) && (cases > 0)) begin
      $display("SISO UNIT PASS W=%0d: %0d cases", WINDOW, cases);
    end else begin
      $display("SISO UNIT FAIL W=%0d: %0d errors in %0d cases", WINDOW, errors, cases);
      $fatal(1, "engine check failed");
    end
    $finish;
  end

endmodule
