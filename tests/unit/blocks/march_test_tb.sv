// ---------------------------------------------------------------------------
// march_test_tb.sv : descriptor bank march, schedule and last compare
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module march_test_tb;

  // The descriptor banks' march: two 64x64 macros, seven backgrounds
  localparam int WORDS       = 64;
  localparam int BACKGROUNDS = 7;
  localparam int RDATA_DELAY = 2;

  // One enable cycle, ten operations a word in each background, then the
  // drain: the last read is compared RDATA_DELAY + 1 cycles after it is
  // issued and BIST_EN falls in the cycle after that compare. Busy falls
  // two cycles after BIST_EN.
  localparam int RUN_CYCLES     = 10 * WORDS * BACKGROUNDS;
  localparam int BIST_EN_CYCLES = 1 + RUN_CYCLES + RDATA_DELAY + 2;
  localparam int BUSY_CYCLES    = BIST_EN_CYCLES + 2;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // -------------------------------------------------------------------------
  // Sequencer and macros
  // -------------------------------------------------------------------------

  logic        start = 1'b0;
  logic        busy;
  logic [1:0]  pass;
  logic [1:0]  fail;
  logic        bist_en;
  logic        memory_enable;
  logic        read_enable;
  logic        write_enable;
  logic [5:0]  address;
  logic [63:0] write_data;
  logic [1:0][63:0] macro_dout;
  logic [1:0][63:0] macro_rdata;

  march_test #(
    .WORDS       (WORDS),
    .BITS        (64),
    .MACROS      (2),
    .RDATA_DELAY (RDATA_DELAY)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .pass          (pass),
    .fail          (fail),
    .bist_en       (bist_en),
    .memory_enable (memory_enable),
    .read_enable   (read_enable),
    .write_enable  (write_enable),
    .address       (address),
    .write_data    (write_data),
    .read_data     (macro_rdata)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_bank
    sram_sp #(
      .WORDS (WORDS),
      .BITS  (64)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (6'd0),
      .din       (64'd0),
      .bm        (64'd0),
      .dout      (macro_dout[macro]),
      .bist_en   (bist_en),
      .bist_men  (memory_enable),
      .bist_wen  (write_enable),
      .bist_ren  (read_enable),
      .bist_addr (address),
      .bist_din  (write_data),
      .bist_bm   ('1)
    );

    // Register at the macro pins
    always_ff @(posedge clk) begin
      macro_rdata[macro] <= macro_dout[macro];
    end
  end

  // -------------------------------------------------------------------------
  // Late fault
  // -------------------------------------------------------------------------

  // In the second run bit 5 of the last word of macro 1 flips once the
  // final read element of the last background has begun, so only the last
  // read of the whole test sees it.
  logic late_fault = 1'b0;
  logic fault_done = 1'b0;

  always @(negedge clk) begin
    if (late_fault && !fault_done && dut.state == 3'd2 && dut.element == 3'd5 && dut.background == '0) begin
      g_bank[1].u_bank.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[WORDS - 1][5] = 1'b1;
      fault_done = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      $display("%0t CHECK FAIL: %s", $time, text);
    end
  endtask

  // Inputs change and outputs are sampled 1 ns after the rising edge.
  task automatic run(logic [1:0] expected_fail);
    int busy_cycles;
    int bist_en_cycles;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    busy_cycles    = 0;
    bist_en_cycles = 0;
    while (busy === 1'b1 && busy_cycles < 4 * BUSY_CYCLES) begin
      busy_cycles++;
      bist_en_cycles += int'(bist_en === 1'b1);
      @(posedge clk);
      #1;
    end
    $display("busy %0d cycles, BIST_EN %0d cycles, pass %b fail %b", busy_cycles, bist_en_cycles, pass, fail);
    check(busy_cycles == BUSY_CYCLES, $sformatf("busy for %0d cycles, %0d expected", busy_cycles, BUSY_CYCLES));
    check(bist_en_cycles == BIST_EN_CYCLES,
          $sformatf("BIST_EN high for %0d cycles, %0d expected", bist_en_cycles, BIST_EN_CYCLES));
    check(fail === expected_fail && pass === ~expected_fail,
          $sformatf("pass %b fail %b, fail %b expected", pass, fail, expected_fail));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    run(2'b00);
    late_fault = 1'b1;
    run(2'b10);
    check(fault_done, "the late fault was not placed");

    if (errors == 0) begin
      $display("UNIT PASS march_test");
    end else begin
      $display("UNIT FAIL march_test errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL march_test watchdog");
    $finish;
  end

endmodule
