// ---------------------------------------------------------------------------
// mbist_engine_tb.sv : partition BIST on the kit macro models
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module mbist_engine_tb;

  // -------------------------------------------------------------------------
  // Clock, reset, options
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5.68 clk = ~clk;

  // +fault=N selects one injected fault; +collide and +guard=N break the
  // wrapper rules on purpose and must end in an assertion failure.
  int fault;
  int errors;
  int guard_edge;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------

  logic        bist_start;
  logic        bist_busy;
  logic [3:0]  bist_pass;
  logic [3:0]  bist_fail;
  logic        bist_en;
  logic        llr_bist_men;
  logic        llr_bist_wen;
  logic        llr_bist_ren;
  logic [10:0] llr_bist_addr;
  logic [63:0] llr_bist_din;
  logic [63:0] llr_bist_bm;
  logic [63:0] llr0_rdata;
  logic [63:0] llr1_rdata;
  logic        ext_a_bist_men;
  logic        ext_a_bist_ren;
  logic [9:0]  ext_a_bist_addr;
  logic        ext_b_bist_men;
  logic        ext_b_bist_wen;
  logic [9:0]  ext_b_bist_addr;
  logic [31:0] ext_b_bist_din;
  logic [31:0] ext_b_bist_bm;
  logic [31:0] ext0_rdata;
  logic [31:0] ext1_rdata;

  mbist_engine u_dut (.*);

  // -------------------------------------------------------------------------
  // Macros and pin registers
  // -------------------------------------------------------------------------

  logic        llr_men;
  logic        llr_ren;
  logic [10:0] llr_addr;
  logic        ext_a_men;
  logic        ext_a_ren;
  logic [9:0]  ext_a_addr;
  logic        ext_b_men;
  logic        ext_b_wen;
  logic [9:0]  ext_b_addr;
  logic [63:0] llr0_dout;
  logic [63:0] llr1_dout;
  logic [31:0] ext0_dout;
  logic [31:0] ext1_dout;

  sram_sp #(.WORDS(2048), .BITS(64)) u_llr0 (
    .clk (clk), .rst_n (rst_n), .men (llr_men), .wen (1'b0), .ren (llr_ren), .addr (llr_addr), .din ('0), .bm ('0), .dout (llr0_dout),
    .bist_en (bist_en), .bist_men (llr_bist_men), .bist_wen (llr_bist_wen), .bist_ren (llr_bist_ren),
    .bist_addr (llr_bist_addr), .bist_din (llr_bist_din), .bist_bm (llr_bist_bm)
  );

  sram_sp #(.WORDS(2048), .BITS(64)) u_llr1 (
    .clk (clk), .rst_n (rst_n), .men (llr_men), .wen (1'b0), .ren (llr_ren), .addr (llr_addr), .din ('0), .bm ('0), .dout (llr1_dout),
    .bist_en (bist_en), .bist_men (llr_bist_men), .bist_wen (llr_bist_wen), .bist_ren (llr_bist_ren),
    .bist_addr (llr_bist_addr), .bist_din (llr_bist_din), .bist_bm (llr_bist_bm)
  );

  sram_tp_1024x32 u_ext0 (
    .clk (clk), .rst_n (rst_n), .a_men (ext_a_men), .a_wen (1'b0), .a_ren (ext_a_ren), .a_addr (ext_a_addr), .a_dout (ext0_dout),
    .b_men (ext_b_men), .b_wen (ext_b_wen), .b_addr (ext_b_addr), .b_din ('0), .b_bm ('1),
    .bist_en (bist_en), .a_bist_men (ext_a_bist_men), .a_bist_ren (ext_a_bist_ren), .a_bist_addr (ext_a_bist_addr),
    .b_bist_men (ext_b_bist_men), .b_bist_wen (ext_b_bist_wen), .b_bist_addr (ext_b_bist_addr),
    .b_bist_din (ext_b_bist_din), .b_bist_bm (ext_b_bist_bm)
  );

  sram_tp_1024x32 u_ext1 (
    .clk (clk), .rst_n (rst_n), .a_men (ext_a_men), .a_wen (1'b0), .a_ren (ext_a_ren), .a_addr (ext_a_addr), .a_dout (ext1_dout),
    .b_men (ext_b_men), .b_wen (ext_b_wen), .b_addr (ext_b_addr), .b_din ('0), .b_bm ('1),
    .bist_en (bist_en), .a_bist_men (ext_a_bist_men), .a_bist_ren (ext_a_bist_ren), .a_bist_addr (ext_a_bist_addr),
    .b_bist_men (ext_b_bist_men), .b_bist_wen (ext_b_bist_wen), .b_bist_addr (ext_b_bist_addr),
    .b_bist_din (ext_b_bist_din), .b_bist_bm (ext_b_bist_bm)
  );

  always_ff @(posedge clk) begin
    llr0_rdata <= llr0_dout;
    llr1_rdata <= llr1_dout;
    ext0_rdata <= ext0_dout;
    ext1_rdata <= ext1_dout;
  end

  // -------------------------------------------------------------------------
  // Fault injection
  // -------------------------------------------------------------------------

  // Stuck cells are held on every falling edge, so a write to them is lost
  // before the next read, as in a real stuck-at cell.
  always @(negedge clk) begin
    case (fault)
      1: u_llr1.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1234][17] = 1'b0;
      2: u_ext0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[5][31] = 1'b1;
      3: u_llr0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[2047][63] = 1'b1;
      4: u_ext1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0] = 1'b0;
      default: ;
    endcase
  end

  // Coupling fault: writing a 1 into bit 8 of word 700 of LLR bank 0 also
  // sets bit 9. Only a background with bit 8 and bit 9 apart shows it.
  always @(negedge clk) begin
    if (fault == 5 && u_llr0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[700][8] === 1'b1) begin
      u_llr0.g_macro.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[700][9] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  logic [3:0] expected_fail;
  int         cycles;

  always_comb begin
    case (fault)
      1:       expected_fail = 4'b0010;
      2:       expected_fail = 4'b0100;
      3:       expected_fail = 4'b0001;
      4:       expected_fail = 4'b1000;
      5:       expected_fail = 4'b0001;
      default: expected_fail = 4'b0000;
    endcase
  end

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      errors++;
      $display("CHECK FAIL: %s", text);
    end
  endtask

  // Inputs change and outputs are sampled 1 ns after the rising edge
  task automatic run_bist();
    @(posedge clk);
    #1;
    bist_start = 1'b1;
    @(posedge clk);
    #1;
    bist_start = 1'b0;
    check(bist_busy === 1'b1, "busy in the cycle after start");
    cycles = 1;
    while (bist_busy === 1'b1 && cycles < 200000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    check(bist_busy === 1'b0, "busy falls");
    $display("bist cycles %0d pass %b fail %b", cycles, bist_pass, bist_fail);
  endtask

  initial begin
    errors     = 0;
    rst_n      = 1'b0;
    bist_start = 1'b0;
    llr_men    = 1'b0;
    llr_ren    = 1'b0;
    llr_addr   = '0;
    ext_a_men  = 1'b0;
    ext_a_ren  = 1'b0;
    ext_a_addr = '0;
    ext_b_men  = 1'b0;
    ext_b_wen  = 1'b0;
    ext_b_addr = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Deliberate rule breaks
    if ($test$plusargs("collide")) begin
      ext_a_men  <= 1'b1;
      ext_a_ren  <= 1'b1;
      ext_a_addr <= 10'd17;
      ext_b_men  <= 1'b1;
      ext_b_wen  <= 1'b1;
      ext_b_addr <= 10'd17;
      @(posedge clk);
      ext_a_men  <= 1'b0;
      ext_b_men  <= 1'b0;
      repeat (3) @(posedge clk);
    end
    // +guard=N reads the LLR banks in one cycle around the BIST_EN rise:
    // 0 on the edge before it, 1 on the edge that sees it, 2 on the edge after
    if ($value$plusargs("guard=%d", guard_edge)) begin
      @(posedge clk);
      #1;
      bist_start = 1'b1;
      repeat (guard_edge) begin
        @(posedge clk);
        #1;
        bist_start = 1'b0;
      end
      llr_men = 1'b1;
      llr_ren = 1'b1;
      @(posedge clk);
      #1;
      bist_start = 1'b0;
      llr_men    = 1'b0;
      while (bist_busy === 1'b1) begin
        @(posedge clk);
      end
      #1;
    end

    // Full run
    run_bist();
    check(bist_fail === expected_fail, $sformatf("fail bits %b, expected %b", bist_fail, expected_fail));
    check(bist_pass === ~expected_fail, $sformatf("pass bits %b, expected %b", bist_pass, ~expected_fail));
    check(cycles > 140000 && cycles < 150000, $sformatf("run length %0d cycles", cycles));

    // Memories left at zero, read back through the functional ports
    if (fault == 0) begin
      repeat (2) @(posedge clk);
      for (int w = 0; w < 2048; w += 97) begin
        llr_men  <= 1'b1;
        llr_ren  <= 1'b1;
        llr_addr <= 11'(w);
        ext_a_men  <= 1'b1;
        ext_a_ren  <= 1'b1;
        ext_a_addr <= 10'(w % 1024);
        @(posedge clk);
        llr_men   <= 1'b0;
        ext_a_men <= 1'b0;
        @(posedge clk);
        #1;
        check(llr0_dout === '0 && llr1_dout === '0, $sformatf("LLR word %0d left nonzero", w));
        check(ext0_dout === '0 && ext1_dout === '0, $sformatf("extrinsic word %0d left nonzero", w % 1024));
      end
    end

    // A second run, with a start pulse after the extrinsic sequence has
    // ended that must be ignored, gives the same result
    fork
      run_bist();
      begin
        repeat (100000) @(posedge clk);
        #1;
        bist_start = 1'b1;
        @(posedge clk);
        #1;
        bist_start = 1'b0;
      end
    join
    check(bist_fail === expected_fail, "second run fail bits");
    check(bist_pass === ~expected_fail, "second run pass bits");
    check(cycles > 140000 && cycles < 150000, $sformatf("second run length %0d cycles", cycles));

    if (errors == 0) begin
      $display("UNIT PASS mbist_engine fault=%0d", fault);
    end else begin
      $display("UNIT FAIL mbist_engine fault=%0d errors=%0d", fault, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("UNIT FAIL mbist_engine watchdog");
    $finish;
  end

endmodule
