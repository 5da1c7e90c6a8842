// ---------------------------------------------------------------------------
// mbist_controller_tb.sv : top BIST and result collection
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module mbist_controller_tb;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5.68 clk = ~clk;

  int errors;

  // -------------------------------------------------------------------------
  // Controller
  // -------------------------------------------------------------------------

  logic        bist_start;
  logic        bist_busy;
  logic        bist_clear;
  logic [18:0] bist_pass;
  logic [18:0] bist_fail;
  logic        partition_bist_start;
  logic [3:0]  partition_bist_busy;
  logic [15:0] partition_bist_pass;
  logic [15:0] partition_bist_fail;
  logic        bist_en;
  logic        desc_bist_men;
  logic        desc_bist_wen;
  logic        desc_bist_ren;
  logic [5:0]  desc_bist_addr;
  logic [63:0] desc_bist_din;
  logic [63:0] desc_bist_bm;
  logic [63:0] desc0_rdata;
  logic [63:0] desc1_rdata;
  logic        reorder_bist_men;
  logic        reorder_bist_wen;
  logic        reorder_bist_ren;
  logic [8:0]  reorder_bist_addr;
  logic [63:0] reorder_bist_din;
  logic [63:0] reorder_bist_bm;
  logic [63:0] reorder_rdata;

  mbist_controller u_dut (.*);

  // -------------------------------------------------------------------------
  // Top macros and pin registers
  // -------------------------------------------------------------------------

  logic [63:0] desc0_dout;
  logic [63:0] desc1_dout;
  logic [63:0] reorder_dout;

  sram_sp #(.WORDS(64), .BITS(64)) u_desc0 (
    .clk (clk), .rst_n (rst_n), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr ('0), .din ('0), .bm ('0), .dout (desc0_dout),
    .bist_en (bist_en), .bist_men (desc_bist_men), .bist_wen (desc_bist_wen), .bist_ren (desc_bist_ren),
    .bist_addr (desc_bist_addr), .bist_din (desc_bist_din), .bist_bm (desc_bist_bm)
  );

  sram_sp #(.WORDS(64), .BITS(64)) u_desc1 (
    .clk (clk), .rst_n (rst_n), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr ('0), .din ('0), .bm ('0), .dout (desc1_dout),
    .bist_en (bist_en), .bist_men (desc_bist_men), .bist_wen (desc_bist_wen), .bist_ren (desc_bist_ren),
    .bist_addr (desc_bist_addr), .bist_din (desc_bist_din), .bist_bm (desc_bist_bm)
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_reorder (
    .clk (clk), .rst_n (rst_n), .men (1'b0), .wen (1'b0), .ren (1'b0), .addr ('0), .din ('0), .bm ('0), .dout (reorder_dout),
    .bist_en (bist_en), .bist_men (reorder_bist_men), .bist_wen (reorder_bist_wen), .bist_ren (reorder_bist_ren),
    .bist_addr (reorder_bist_addr), .bist_din (reorder_bist_din), .bist_bm (reorder_bist_bm)
  );

  always_ff @(posedge clk) begin
    desc0_rdata   <= desc0_dout;
    desc1_rdata   <= desc1_dout;
    reorder_rdata <= reorder_dout;
  end

  // -------------------------------------------------------------------------
  // Partition models
  // -------------------------------------------------------------------------

  int         partition_length [4];
  logic [3:0] partition_result [4];
  logic [3:0] partition_dead;
  logic       stuck_desc1;
  logic       stuck_reorder;

  for (genvar s = 0; s < 4; s++) begin : g_partition
    partition_bist_model u_partition (
      .clk         (clk),
      .rst_n       (rst_n),
      .length      (partition_length[s]),
      .result_fail (partition_result[s]),
      .dead        (partition_dead[s]),
      .bist_start  (partition_bist_start),
      .bist_busy   (partition_bist_busy[s]),
      .bist_pass   (partition_bist_pass[4*s +: 4]),
      .bist_fail   (partition_bist_fail[4*s +: 4])
    );
  end

  always @(negedge clk) begin
    if (stuck_desc1) begin
      u_desc1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[63][40] = 1'b0;
    end
    if (stuck_reorder) begin
      u_reorder.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100][3] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Clear pulse and busy monitor
  // -------------------------------------------------------------------------

  int clear_pulses;
  int clear_while_idle;

  always @(posedge clk) begin
    if (bist_clear === 1'b1) begin
      clear_pulses++;
      if (bist_busy !== 1'b1) begin
        clear_while_idle++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL: %s", text);
    end
  endtask

  task automatic run_bist(output int cycles);
    clear_pulses = 0;
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    cycles = 1;
    while (bist_busy === 1'b1 && cycles < 400000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    $display("bist cycles %0d pass %05h fail %05h", cycles, bist_pass, bist_fail);
    check(clear_pulses == 1, $sformatf("%0d clear pulses", clear_pulses));
  endtask

  int cycles;

  initial begin
    errors           = 0;
    clear_while_idle = 0;
    rst_n            = 1'b0;
    bist_start       = 1'b0;
    stuck_desc1      = 1'b0;
    stuck_reorder    = 1'b0;
    partition_dead   = '0;
    partition_length = '{1000, 60000, 143000, 20};
    partition_result = '{4'b0000, 4'b0000, 4'b0000, 4'b0000};
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Everything passes; busy lasts as long as the longest partition
    run_bist(cycles);
    check(bist_pass === 19'h7FFFF, "all pass");
    check(bist_fail === 19'h00000, "no fail");
    check(cycles > 143000 && cycles < 143020, $sformatf("busy for %0d cycles", cycles));

    // A start while busy is dropped
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    cycles = 0;
    while (bist_busy === 1'b1 && cycles < 400000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    check(bist_pass === 19'h7FFFF, "all pass after a dropped start");

    // Faults at both levels and a partition that never starts
    partition_result = '{4'b0000, 4'b0000, 4'b0010, 4'b0000};
    partition_dead   = 4'b1000;
    stuck_desc1      = 1'b1;
    stuck_reorder    = 1'b1;
    partition_length = '{1000, 2000, 3000, 20};
    run_bist(cycles);
    check(bist_fail === 19'h6F200, $sformatf("fail bits %05h, expected 6F200", bist_fail));
    check(bist_pass === 19'h10DFF, $sformatf("pass bits %05h, expected 10DFF", bist_pass));
    check(cycles < 40000, "short partitions leave the reorder buffer the longest");

    // Core reset in mid-run stops everything
    stuck_desc1      = 1'b0;
    stuck_reorder    = 1'b0;
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    repeat (500) @(posedge clk);
    // A reset drops BIST_EN with an access in flight, which the guard in
    // the wrappers reports; the macro contents do not matter after a reset.
    $assertoff;
    #3;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(bist_busy === 1'b0 && bist_en === 1'b0, "reset stops BIST");
    check(bist_pass === '0 && bist_fail === '0, "reset clears results");
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    $asserton;

    // A run after the reset passes
    partition_length = '{100, 100, 100, 100};
    partition_result = '{4'b0000, 4'b0000, 4'b0000, 4'b0000};
    partition_dead   = '0;
    run_bist(cycles);
    check(bist_pass === 19'h7FFFF && bist_fail === '0, "pass after a reset in mid-run");

    check(clear_while_idle == 0, "clear only while busy");
    if (errors == 0) begin
      $display("UNIT PASS mbist_controller");
    end else begin
      $display("UNIT FAIL mbist_controller errors=%0d", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("UNIT FAIL mbist_controller watchdog");
    $finish;
  end

endmodule
