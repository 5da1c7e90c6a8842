// ---------------------------------------------------------------------------
// wrapper_cells_tb.sv : clock gate, clock mux and synchronizer wrappers
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module wrapper_cells_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  int   errors;

  always #5.68 clk = ~clk;
  always #10 other_clk = ~other_clk;

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL @%0t: %s", $time, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Designs
  // -------------------------------------------------------------------------

  logic enable;
  logic test_enable;
  logic gated_clk;
  logic select;
  logic muxed_clk;
  logic rst_n_in;
  logic rst_n_out;
  logic d;
  logic q;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  clock_mux u_clock_mux (
    .clk0    (other_clk),
    .clk1    (clk),
    .select  (select),
    .clk_out (muxed_clk)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  sync_cell u_sync_cell (
    .clk   (clk),
    .rst_n (rst_n_out),
    .d     (d),
    .q     (q)
  );

  // -------------------------------------------------------------------------
  // Gated clock edges
  // -------------------------------------------------------------------------

  int      gated_edges;
  int      short_pulses;
  realtime rise_time;
  logic    rise_seen = 1'b0;

  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $realtime;
    rise_seen = 1'b1;
  end

  // Every gated pulse is a whole high phase of clk
  always @(negedge gated_clk) begin
    if (rise_seen && $realtime - rise_time < 5.6) begin
      short_pulses++;
    end
  end

  int start_count;

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    errors       = 0;
    gated_edges  = 0;
    short_pulses = 0;
    enable       = 1'b0;
    test_enable  = 1'b0;
    select       = 1'b0;
    rst_n_in     = 1'b0;
    d            = 1'b0;

    // Reset synchronizer: held, then released after two edges
    repeat (3) @(posedge clk);
    #1;
    check(rst_n_out === 1'b0, "reset held");
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b0, "still in reset after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b1, "released after two edges");
    #2;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "asserted without a clock edge");
    rst_n_in = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // Synchronizer latency
    d = 1'b1;
    @(posedge clk);
    #1;
    check(q === 1'b0, "sync output after one edge");
    @(posedge clk);
    #1;
    check(q === 1'b1, "sync output after two edges");

    // Clock gate, with enable changing mid-phase
    start_count = gated_edges;
    repeat (5) @(posedge clk);
    check(gated_edges == start_count, "gate closed");
    @(posedge clk);
    #2;
    enable = 1'b1;
    repeat (5) @(posedge clk);
    #2;
    enable = 1'b0;
    repeat (3) @(posedge clk);
    check(gated_edges - start_count == 5, $sformatf("%0d gated edges, expected 5", gated_edges - start_count));
    start_count = gated_edges;
    #3;
    test_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    test_enable = 1'b0;
    repeat (3) @(posedge clk);
    check(gated_edges - start_count == 4, "test enable opens the gate");
    check(short_pulses == 0, "no shortened pulses");

    // Clock mux
    @(negedge clk);
    select = 1'b0;
    #0.1;
    check(muxed_clk === other_clk, "mux passes clk0");
    select = 1'b1;
    #0.1;
    check(muxed_clk === clk, "mux passes clk1");

    if (errors == 0) begin
      $display("UNIT PASS wrapper_cells");
    end else begin
      $display("UNIT FAIL wrapper_cells errors=%0d", errors);
    end
    $finish;
  end

endmodule
