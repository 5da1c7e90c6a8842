// ---------------------------------------------------------------------------
// apb_link_tb.sv : APB bridge and registers across two clocks
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module apb_link_tb;

  // -------------------------------------------------------------------------
  // Clocks, resets, seed
  // -------------------------------------------------------------------------

  int   seed;
  int   errors;
  int   checks;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  real  pclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_phase = 1.0 + ($urandom % 1800) / 100.0;
  end

  // +slow_core runs the core at 25 MHz, slower than pclk, which stretches
  // every handshake on the core side
  real clk_half_period;

  initial begin
    clk_half_period = $test$plusargs("slow_core") ? 20.0 : 5.68;
    forever #(clk_half_period) clk = ~clk;
  end

  initial begin
    #(pclk_phase);
    forever #10 pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        link_request;
  logic [11:0] link_address;
  logic        link_write;
  logic [31:0] link_wdata;
  logic        link_acknowledge;
  logic [31:0] link_rdata;
  logic        link_error;
  logic        pool_idle;
  logic        count_tb;
  logic        count_tb_crc_fail;
  logic        count_cb;
  logic [4:0]  count_iterations;
  logic        quiesce_request;
  logic        quiesce_ack;
  logic        intake_idle;
  logic        bist_start;
  logic        bist_busy;
  logic [18:0] bist_pass;
  logic [18:0] bist_fail;
  logic        test_mode;
  logic        part_received;
  logic        tready;

  assign test_mode = 1'b0;

  // Core reset as the top gives it to the clk domain
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  apb_bridge u_bridge (.*);

  control_registers u_registers (
    .rst_n (core_rst_n),
    .*
  );

  intake_quiesce_model u_intake (
    .rst_n (core_rst_n),
    .*
  );

  // -------------------------------------------------------------------------
  // BIST controller model
  // -------------------------------------------------------------------------

  int bist_length;
  int bist_remaining;
  int bist_starts;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_busy      <= 1'b0;
      bist_remaining <= 0;
      bist_pass      <= '0;
      bist_fail      <= '0;
    end else if (bist_start && !bist_busy) begin
      bist_busy      <= 1'b1;
      bist_remaining <= bist_length;
      bist_pass      <= '0;
      bist_fail      <= '0;
    end else if (bist_busy) begin
      bist_remaining <= bist_remaining - 1;
      if (bist_remaining == 0) begin
        bist_busy <= 1'b0;
        bist_pass <= 19'h5A5A5;
        bist_fail <= 19'h25A5A;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------------

  int protocol_errors;
  int quiesce_errors;

  task automatic fail_check(input string text);
    errors++;
    $display("CHECK FAIL @%0t: %s", $time, text);
  endtask

  // PREADY only in an access phase and never while presetn is low. The
  // check waits 0.1 ns so that a reset the bench applies on this very edge
  // has reached the design.
  always @(negedge pclk) begin
    #0.1;
    if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
      protocol_errors++;
      fail_check($sformatf("PREADY outside an access phase (psel %b penable %b pclk %b)", apb_psel, apb_penable, pclk));
    end
    if (apb_pready !== 1'b0 && presetn === 1'b0) begin
      protocol_errors++;
      fail_check("PREADY while presetn is low");
    end
  end

  // BIST only starts and runs behind a held quiesce request
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (bist_start === 1'b1) begin
        bist_starts++;
        if (quiesce_ack !== 1'b1 || tready !== 1'b0 || part_received !== 1'b0 || pool_idle !== 1'b1) begin
          quiesce_errors++;
          fail_check("BIST started without a quiet intake and an idle pool");
        end
      end
      if (bist_busy === 1'b1 && (quiesce_request !== 1'b1 || tready !== 1'b0)) begin
        quiesce_errors++;
        fail_check("BIST running while the intake may take beats");
      end
    end
  end

  // -------------------------------------------------------------------------
  // Count pulses and their reference
  // -------------------------------------------------------------------------

  logic        counting;
  int unsigned reference_tb;
  int unsigned reference_cb;
  int unsigned reference_crc_fail;
  int unsigned reference_iterations;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_tb             <= 1'b0;
      count_cb             <= 1'b0;
      count_tb_crc_fail    <= 1'b0;
      count_iterations     <= '0;
      reference_tb         = 0;
      reference_cb         = 0;
      reference_crc_fail   = 0;
      reference_iterations = 0;
    end else begin
      count_tb          <= counting && ($urandom % 7 == 0);
      count_cb          <= counting && ($urandom % 3 == 0);
      count_tb_crc_fail <= counting && ($urandom % 11 == 0);
      count_iterations  <= 5'(1 + $urandom % 16);
      if (count_tb) begin
        reference_tb++;
      end
      if (count_cb) begin
        reference_cb++;
        reference_iterations += count_iterations;
      end
      if (count_tb_crc_fail) begin
        reference_crc_fail++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_BIST_PASS   = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h010;
  localparam logic [11:0] ADDR_TB_COUNT    = 12'h014;
  localparam logic [11:0] ADDR_CB_COUNT    = 12'h018;
  localparam logic [11:0] ADDR_TB_CRC_FAIL = 12'h01C;
  localparam logic [11:0] ADDR_ITER_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_SCRATCH     = 12'h024;

  logic [31:0] last_rdata;
  logic        last_error;
  int          last_waits;
  logic        abort_access;

  // One transfer: setup phase, then access phase until PREADY. Inputs
  // change 1 ns after a rising edge and PREADY is sampled on the falling
  // edge, so the bench never races the design. An APB reset aborts the
  // transfer, as the master is reset with the slave.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic skip_setup = 1'b0);
    int waits;
    if (!skip_setup) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(posedge pclk);
      #1;
    end
    apb_penable = 1'b1;
    waits = 0;
    last_error = 1'bx;
    forever begin
      @(negedge pclk);
      if (abort_access || apb_pready === 1'b1 || waits >= 400) begin
        break;
      end
      waits++;
    end
    if (!abort_access) begin
      if (waits >= 400) begin
        fail_check($sformatf("transfer to %03h hangs", address));
      end
      last_rdata = apb_prdata;
      last_error = apb_pslverr;
      last_waits = waits;
      @(posedge pclk);
      #1;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string text);
    apb_transfer(1'b0, address, '0);
    checks++;
    if (last_error !== 1'b0 || last_rdata !== value) begin
      fail_check($sformatf("%s: read %03h gave %08h err %b, expected %08h", text, address, last_rdata, last_error, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error, input string text);
    apb_transfer(1'b1, address, value);
    checks++;
    if (last_error !== error || last_rdata !== '0) begin
      fail_check($sformatf("%s: write %03h gave err %b data %08h, expected err %b", text, address, last_error, last_rdata, error));
    end
  endtask

  task automatic expect_error_read(input logic [11:0] address, input string text);
    apb_transfer(1'b0, address, '0);
    checks++;
    if (last_error !== 1'b1 || last_rdata !== '0) begin
      fail_check($sformatf("%s: read %03h gave err %b data %08h, expected PSLVERR", text, address, last_error, last_rdata));
    end
  endtask

  // Counter reads race the pulses, so the value must lie between the
  // reference before the transfer and after it.
  task automatic expect_counter(input logic [11:0] address, input string text);
    int unsigned lower;
    int unsigned upper;
    lower = counter_reference(address);
    apb_transfer(1'b0, address, '0);
    upper = counter_reference(address);
    checks++;
    if (last_error !== 1'b0 || last_rdata < lower || last_rdata > upper) begin
      fail_check($sformatf("%s: %03h read %0d, reference %0d..%0d", text, address, last_rdata, lower, upper));
    end
  endtask

  function automatic int unsigned counter_reference(input logic [11:0] address);
    case (address)
      ADDR_TB_COUNT:    return reference_tb;
      ADDR_CB_COUNT:    return reference_cb;
      ADDR_TB_CRC_FAIL: return reference_crc_fail;
      default:          return reference_iterations;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Reset tasks
  // -------------------------------------------------------------------------

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The release falls at a random point in the pclk cycle
  task automatic wait_random_phase();
    #(($urandom % 2000) / 100.0);
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  task automatic case_register_map();
    logic [31:0] value;
    expect_read(ADDR_ID, 32'h7DEC_0001, "ID");
    expect_read(ADDR_STATUS, 32'h1, "STATUS idle");
    expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH reset value");
    value = $urandom;
    expect_write(ADDR_SCRATCH, value, 1'b0, "SCRATCH write");
    expect_read(ADDR_SCRATCH, value, "SCRATCH read back");
    expect_write(ADDR_ID, 32'h1234, 1'b1, "write to ID");
    expect_write(ADDR_TB_COUNT, 32'h1, 1'b1, "write to TB_COUNT");
    expect_write(ADDR_BIST_PASS, 32'h1, 1'b1, "write to BIST_PASS");
    expect_error_read(12'h028, "unmapped");
    expect_error_read(12'hFFC, "unmapped top");
    expect_error_read(12'h026, "unaligned");
    expect_write(12'h100, 32'h1, 1'b1, "unmapped write");
    expect_read(ADDR_SCRATCH, value, "SCRATCH unchanged by refused writes");
    expect_read(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");
    expect_write(ADDR_BIST_CTRL, 32'h0, 1'b0, "BIST_CTRL bit 0 clear");
    expect_read(ADDR_STATUS, 32'h1, "no BIST from a 0 write");
    counting = 1'b1;
    repeat (10) begin
      expect_counter(ADDR_TB_COUNT, "TB_COUNT");
      expect_counter(ADDR_CB_COUNT, "CB_COUNT");
      expect_counter(ADDR_TB_CRC_FAIL, "TB_CRC_FAIL");
      expect_counter(ADDR_ITER_COUNT, "ITER_COUNT");
    end
    counting = 1'b0;
  endtask

  task automatic case_back_to_back();
    logic [31:0] value;
    // Setup phase straight after each completion
    for (int i = 0; i < 20; i++) begin
      value = $urandom;
      apb_transfer(1'b1, ADDR_SCRATCH, value);
      apb_transfer(1'b0, ADDR_SCRATCH, '0);
      checks++;
      if (last_rdata !== value || last_error !== 1'b0) begin
        fail_check("back-to-back read after write");
      end
    end
  endtask

  task automatic case_bist();
    int starts;
    // Started idle
    bist_length = 300 + $urandom % 300;
    starts = bist_starts;
    expect_write(ADDR_BIST_CTRL, 32'h1, 1'b0, "BIST start while idle");
    expect_read(ADDR_STATUS, 32'h3, "STATUS busy");
    expect_write(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST start while running");
    while (u_registers.bist_busy === 1'b1 || quiesce_request === 1'b1) begin
      @(posedge pclk);
    end
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h5, "STATUS done");
    expect_read(ADDR_BIST_PASS, 32'h5A5A5, "BIST_PASS");
    expect_read(ADDR_BIST_FAIL, 32'h25A5A, "BIST_FAIL");
    checks++;
    if (bist_starts != starts + 1) begin
      fail_check("one start pulse per accepted write");
    end

    // Refused: part of a packet received
    part_received = 1'b1;
    expect_write(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST start with a part-received packet");
    part_received = 1'b0;
    repeat (6) @(posedge clk);
    checks++;
    if (quiesce_request !== 1'b0 || tready !== 1'b1) begin
      fail_check("intake resumes after a refused start");
    end
    expect_read(ADDR_STATUS, 32'h5, "STATUS after refused start");

    // Refused: pool busy
    pool_idle = 1'b0;
    expect_read(ADDR_STATUS, 32'h4, "STATUS busy pool");
    expect_write(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST start while the pool is busy");
    pool_idle = 1'b1;
    checks++;
    if (bist_starts != starts + 1) begin
      fail_check("no start pulse for a refused write");
    end

    // Started idle once more, back to back with the refused one
    expect_write(ADDR_BIST_CTRL, 32'h1, 1'b0, "BIST start after refusals");
    while (u_registers.bist_busy === 1'b1 || quiesce_request === 1'b1) begin
      @(posedge pclk);
    end
  endtask

  // Core reset alone: accesses during it fail, an access starting in the
  // first cycle after the release ends (with PSLVERR allowed), and one
  // starting four cycles later succeeds.
  task automatic case_core_reset();
    logic [31:0] value;
    int          start_cycle;
    value = $urandom;
    expect_write(ADDR_SCRATCH, value, 1'b0, "SCRATCH before core reset");
    counting = 1'b1;

    // Reset in mid-transfer
    fork
      apb_transfer(1'b1, ADDR_SCRATCH, ~value);
      begin
        wait_random_phase();
        #(($urandom % 60));
        rst_n = 1'b0;
      end
    join
    checks++;
    if (last_error === 1'b0 && last_rdata !== '0) begin
      fail_check("write cut by core reset returned data");
    end

    // Accesses while the core is in reset
    repeat (3) begin
      expect_error_read(ADDR_SCRATCH, "read during core reset");
      expect_write(ADDR_SCRATCH, 32'h1, 1'b1, "write during core reset");
    end
    counting = 1'b0;

    // Release just before a pclk edge, then an access in the first cycle
    @(negedge pclk);
    wait_random_phase();
    @(posedge pclk);
    #(19.0);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_SCRATCH, '0);
    checks++;
    if (last_error !== 1'b1 && last_rdata !== '0) begin
      fail_check($sformatf("first access after core reset read %08h", last_rdata));
    end
    $display("first access after core reset: err %b after %0d waits", last_error, last_waits);

    // Released at a random phase, then an access whose setup phase starts
    // after the given number of pclk edges; from four edges on it must
    // succeed
    for (int delay = 0; delay <= 6; delay++) begin
      rst_n = 1'b0;
      repeat (3) @(posedge pclk);
      wait_random_phase();
      rst_n = 1'b1;
      repeat (delay) @(posedge pclk);
      #1;
      apb_transfer(1'b0, ADDR_SCRATCH, '0);
      checks++;
      if ((delay >= 4 && last_error !== 1'b0) || last_rdata !== '0) begin
        fail_check($sformatf("access %0d edges after core reset: err %b data %08h", delay, last_error, last_rdata));
      end
      $display("access %0d edges after core reset: err %b", delay, last_error);
    end
    expect_read(ADDR_TB_COUNT, 32'h0, "counters cleared by core reset");
    expect_read(ADDR_ID, 32'h7DEC_0001, "ID after core reset");
  endtask

  // APB reset alone: the core keeps its state and counts on, and an access
  // in the first cycle after the release completes normally.
  task automatic case_apb_reset();
    logic [31:0] value;
    logic [31:0] cut_value;
    value = $urandom;
    cut_value = $urandom;
    expect_write(ADDR_SCRATCH, value, 1'b0, "SCRATCH before APB reset");
    counting = 1'b1;

    // Reset in mid-transfer; the master is reset too
    fork
      apb_transfer(1'b1, ADDR_SCRATCH, cut_value);
      begin
        wait_random_phase();
        #(($urandom % 60));
        presetn = 1'b0;
        abort_access = 1'b1;
      end
    join
    repeat (3) @(posedge pclk);
    wait_random_phase();
    presetn = 1'b1;
    abort_access = 1'b0;

    // Setup phase in the first cycle after the release
    @(posedge pclk);
    #1;
    apb_transfer(1'b0, ADDR_SCRATCH, '0);
    checks++;
    if (last_error !== 1'b0 || (last_rdata !== value && last_rdata !== cut_value)) begin
      fail_check($sformatf("first access after APB reset: err %b data %08h", last_error, last_rdata));
    end
    $display("first access after APB reset: %0d waits", last_waits);
    expect_counter(ADDR_CB_COUNT, "CB_COUNT kept through APB reset");

    // An access already in its access phase while presetn releases
    presetn = 1'b0;
    abort_access = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ID;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    repeat (2) @(posedge pclk);
    wait_random_phase();
    presetn = 1'b1;
    abort_access = 1'b0;
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1);
    checks++;
    if (last_error !== 1'b0 || last_rdata !== 32'h7DEC_0001) begin
      fail_check("access held across the APB reset release");
    end
    counting = 1'b0;
  endtask

  // A short APB reset right after a request has gone to the core. The core
  // may still answer the cut request; the next access must not take that
  // answer for its own.
  task automatic case_cut_request();
    logic [31:0] value;
    for (int round = 0; round < 20; round++) begin
      value = $urandom;
      expect_write(ADDR_SCRATCH, value, 1'b0, "write before the cut request");
      fork
        apb_transfer(1'b0, ADDR_SCRATCH, '0);
        begin
          wait (link_request === 1'b1);
          #(($urandom % 4000) / 100.0);
          presetn = 1'b0;
          abort_access = 1'b1;
        end
      join
      #(5 + ($urandom % 1000) / 100.0);
      presetn = 1'b1;
      abort_access = 1'b0;
      expect_read(ADDR_ID, 32'h7DEC_0001, "first access after a cut request");
      expect_read(ADDR_SCRATCH, value, "SCRATCH after a cut request");
    end
  endtask

  // Random traffic with resets of either domain at random times
  task automatic case_random_resets();
    logic [31:0] value;
    for (int round = 0; round < 40; round++) begin
      value = $urandom;
      expect_write(ADDR_SCRATCH, value, 1'b0, "random round write");
      expect_read(ADDR_SCRATCH, value, "random round read");
      case ($urandom % 3)
        0: begin
          fork
            apb_transfer(1'b0, ADDR_SCRATCH, '0);
            begin
              #(($urandom % 200));
              core_reset(5 + $urandom % 80);
            end
          join
          repeat (5) @(posedge pclk);
          expect_read(ADDR_SCRATCH, 32'h0, "SCRATCH after random core reset");
        end
        1: begin
          fork
            apb_transfer(1'b0, ADDR_SCRATCH, '0);
            begin
              #(($urandom % 200));
              presetn = 1'b0;
              abort_access = 1'b1;
            end
          join
          #(5 + $urandom % 80);
          presetn = 1'b1;
          abort_access = 1'b0;
          expect_read(ADDR_SCRATCH, value, "SCRATCH after random APB reset");
        end
        default: begin
          expect_read(ADDR_ID, 32'h7DEC_0001, "random round ID");
        end
      endcase
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    errors           = 0;
    checks           = 0;
    protocol_errors  = 0;
    quiesce_errors   = 0;
    bist_starts      = 0;
    bist_length      = 100;
    counting         = 1'b0;
    abort_access     = 1'b0;
    pool_idle        = 1'b1;
    part_received    = 1'b0;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;
    #(50 + $urandom % 40);
    rst_n = 1'b1;
    #($urandom % 40);
    presetn = 1'b1;

    // First access in the first cycle after both resets
    @(posedge pclk);
    #1;
    expect_read(ADDR_ID, 32'h7DEC_0001, "first access after power-on");

    case_register_map();
    case_back_to_back();
    case_bist();
    case_core_reset();
    case_apb_reset();
    case_bist();
    case_cut_request();
    case_random_resets();
    core_reset(30);
    repeat (5) @(posedge pclk);
    #1;
    case_register_map();

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS apb_link seed=%0d", seed);
    end else begin
      $display("UNIT FAIL apb_link seed=%0d errors=%0d", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("UNIT FAIL apb_link watchdog");
    $finish;
  end

endmodule
