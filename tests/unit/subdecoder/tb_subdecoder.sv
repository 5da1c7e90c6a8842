// ---------------------------------------------------------------------------
// tb_subdecoder.sv : sub-decoder partition testbench against the model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_subdecoder;

  import tdec_pkg::WINDOW;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_WORDS  = 8192;
  localparam int WATCHDOG   = 2000000;

  // -------------------------------------------------------------------------
  // Clock, reset and settings
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5.68 clk = !clk;

  initial #1 rst_n = 1'b0;

  string case_dir;
  int    seed;
  int    ready_percent;
  int    beat_percent;

  // -------------------------------------------------------------------------
  // Case data
  // -------------------------------------------------------------------------

  logic [63:0] block_record [MAX_BLOCKS];
  logic [54:0] beat_record  [MAX_BEATS];
  logic [63:0] word_record  [MAX_WORDS];
  int          block_count;
  int          beat_count;
  int          word_count;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic        blk_cmd_valid = 1'b0;
  logic        blk_cmd_ready;
  logic [12:0] blk_cmd_k = '0;
  logic [5:0]  blk_cmd_filler = '0;
  logic [4:0]  blk_cmd_iter = '0;
  logic        blk_cmd_crc24a = 1'b0;
  logic [9:0]  blk_cmd_seq = '0;
  logic        llr_valid = 1'b0;
  logic [53:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        iter_req_valid;
  logic [9:0]  iter_req_seq;
  logic        iter_grant_valid = 1'b0;
  logic        iter_grant_ok = 1'b0;
  logic        blk_done_valid;
  logic        blk_done_ready = 1'b0;
  logic [9:0]  blk_done_seq;
  logic [4:0]  blk_done_iter;
  logic        blk_done_crc_ok;
  logic        hd_valid;
  logic        hd_ready = 1'b0;
  logic [63:0] hd_data;
  logic        hd_last;
  logic        bist_busy;
  logic [3:0]  bist_pass;
  logic [3:0]  bist_fail;
  logic [4:0]  scan_out;

  tdec_subdecoder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (5'd0),
    .scan_out         (scan_out),
    .blk_cmd_valid    (blk_cmd_valid),
    .blk_cmd_ready    (blk_cmd_ready),
    .blk_cmd_k        (blk_cmd_k),
    .blk_cmd_filler   (blk_cmd_filler),
    .blk_cmd_iter     (blk_cmd_iter),
    .blk_cmd_crc24a   (blk_cmd_crc24a),
    .blk_cmd_seq      (blk_cmd_seq),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_last         (llr_last),
    .iter_req_valid   (iter_req_valid),
    .iter_req_seq     (iter_req_seq),
    .iter_grant_valid (iter_grant_valid),
    .iter_grant_ok    (iter_grant_ok),
    .blk_done_valid   (blk_done_valid),
    .blk_done_ready   (blk_done_ready),
    .blk_done_seq     (blk_done_seq),
    .blk_done_iter    (blk_done_iter),
    .blk_done_crc_ok  (blk_done_crc_ok),
    .hd_valid         (hd_valid),
    .hd_ready         (hd_ready),
    .hd_data          (hd_data),
    .hd_last          (hd_last),
    .bist_start       (1'b0),
    .bist_busy        (bist_busy),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail)
  );

  // -------------------------------------------------------------------------
  // Error count
  // -------------------------------------------------------------------------

  int errors = 0;

  // Every miss is printed and counted, and the run fails once at the end.
  function automatic void fail(string message);
    errors++;
    $display("%0t ERROR: %s", $time, message);
  endfunction

  // -------------------------------------------------------------------------
  // Block commands and LLR beats
  // -------------------------------------------------------------------------

  // The command fields are shared by the four partitions, so between this
  // partition's commands they carry other values, here random ones.
  task automatic next_cycle();
    blk_cmd_k      <= 13'($urandom);
    blk_cmd_filler <= 6'($urandom);
    blk_cmd_iter   <= 5'($urandom);
    blk_cmd_crc24a <= 1'($urandom);
    blk_cmd_seq    <= 10'($urandom);
    @(posedge clk);
  endtask

  task automatic send_blocks();
    int beat = 0;
    for (int block = 0; block < block_count; block++) begin
      logic [63:0] record;
      record = block_record[block];
      while (!blk_cmd_ready) next_cycle();
      blk_cmd_valid  <= 1'b1;
      blk_cmd_k      <= record[12:0];
      blk_cmd_filler <= record[18:13];
      blk_cmd_iter   <= record[23:19];
      blk_cmd_crc24a <= record[24];
      blk_cmd_seq    <= record[34:25];
      @(posedge clk);
      blk_cmd_valid <= 1'b0;
      forever begin
        if ($urandom_range(99) < beat_percent) begin
          llr_valid <= 1'b1;
          llr_data  <= beat_record[beat][53:0];
          llr_last  <= beat_record[beat][54];
          next_cycle();
          llr_valid <= 1'b0;
          llr_last  <= 1'b0;
          if (beat_record[beat][54]) begin
            beat++;
            break;
          end
          beat++;
        end else begin
          next_cycle();
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Iteration credit
  // -------------------------------------------------------------------------

  int grants_left [MAX_BLOCKS];

  initial begin
    forever begin
      @(posedge clk);
      if (iter_req_valid) begin
        int block;
        block = int'(iter_req_seq) - 100;
        repeat ($urandom_range(6)) @(posedge clk);
        iter_grant_valid <= 1'b1;
        iter_grant_ok    <= (grants_left[block] > 0);
        if (grants_left[block] > 0) begin
          grants_left[block]--;
        end
        @(posedge clk);
        iter_grant_valid <= 1'b0;
        iter_grant_ok    <= 1'b0;
        #1;
        if (iter_req_valid) begin
          fail("iter_req_valid still high in the cycle after the grant");
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Completion and hard decisions
  // -------------------------------------------------------------------------

  int done_count = 0;
  int word_index = 0;
  int words_of_block = 0;
  int drain_block = 0;

  always @(posedge clk) begin
    blk_done_ready <= ($urandom_range(99) < ready_percent);
    hd_ready       <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && blk_done_valid && blk_done_ready) begin
      logic [63:0] record;
      record = block_record[done_count];
      if (blk_done_seq !== record[34:25] || blk_done_iter !== record[39:35] || blk_done_crc_ok !== record[40]) begin
        fail($sformatf("block %0d: blk_done seq %0d iter %0d crc_ok %0d, model seq %0d iter %0d crc_ok %0d",
                       done_count, blk_done_seq, blk_done_iter, blk_done_crc_ok,
                       record[34:25], record[39:35], record[40]));
      end else begin
        $display("%0t block %0d: seq %0d K %0d, %0d iterations, crc_ok %0d as the model",
                 $time, done_count, blk_done_seq, record[12:0], blk_done_iter, blk_done_crc_ok);
      end
      done_count++;
    end
    if (rst_n && hd_valid && hd_ready) begin
      logic [63:0] record;
      int          expected_words;
      record         = block_record[drain_block];
      expected_words = (int'(record[12:0]) + 63) / 64;
      if (drain_block >= done_count) begin
        fail("hard-decision word before its blk_done");
      end
      if (hd_data !== word_record[word_index]) begin
        fail($sformatf("block %0d word %0d: %016h, model %016h",
                       drain_block, words_of_block, hd_data, word_record[word_index]));
      end
      if (hd_last !== (words_of_block == expected_words - 1)) begin
        fail($sformatf("block %0d word %0d: hd_last %0d", drain_block, words_of_block, hd_last));
      end
      word_index++;
      words_of_block++;
      if (hd_last) begin
        drain_block++;
        words_of_block = 0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Half-iteration cycle bound
  // -------------------------------------------------------------------------

  // A half runs from its first memory read to its last store write. Cycles
  // in which the first natural half waits for the drain of the previous
  // block are not counted; neither are the credit wait and the drain wait
  // between two halves of one iteration.
  int  half_first_read = -1;
  int  half_throttled = 0;
  int  half_cycles = 0;
  int  iteration_cycles = 0;
  int  iteration_paused = 0;
  int  iteration_start = -1;
  int  cycle = 0;
  int  worst_half_margin = 1 << 30;
  int  worst_iteration_margin = 1 << 30;
  int  longest_iteration [int];
  logic in_half = 1'b0;
  logic half_natural_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (dut.half_start) begin
        in_half           = 1'b1;
        half_first_read   = -1;
        half_throttled    = 0;
        half_natural_seen = dut.half_natural;
      end
      if (in_half && half_first_read < 0 && dut.llr_read_valid) begin
        half_first_read = cycle;
        if (half_natural_seen) begin
          iteration_start  = cycle;
          iteration_paused = 0;
        end
      end
      if (in_half && dut.u_step_feeder.throttled) begin
        half_throttled++;
        iteration_paused++;
      end
      if (dut.u_control.decode_state == 3'd3 || dut.u_control.decode_state == 3'd4) begin
        iteration_paused++;
      end
      if (in_half && dut.u_control.decode_state == 3'd1 && dut.u_control.half_complete) begin
        int length;
        int bound;
        length      = int'(dut.decode_length);
        bound       = length + 2 * WINDOW + 16;
        half_cycles = cycle - half_first_read - half_throttled;
        in_half     = 1'b0;
        if (half_cycles > bound) begin
          fail($sformatf("half of K %0d took %0d cycles, bound %0d", length, half_cycles, bound));
        end
        if (bound - half_cycles < worst_half_margin) begin
          worst_half_margin = bound - half_cycles;
        end
        if (!half_natural_seen && iteration_start >= 0) begin
          iteration_cycles = cycle - iteration_start - iteration_paused;
          if (iteration_cycles > 2 * bound) begin
            fail($sformatf("iteration of K %0d took %0d cycles, bound %0d", length, iteration_cycles, 2 * bound));
          end
          if (2 * bound - iteration_cycles < worst_iteration_margin) begin
            worst_iteration_margin = 2 * bound - iteration_cycles;
          end
          if (!longest_iteration.exists(length) || iteration_cycles > longest_iteration[length]) begin
            longest_iteration[length] = iteration_cycles;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Store write queue and window slots
  // -------------------------------------------------------------------------

  int queue_pushes = 0;
  int throttled_cycles = 0;
  int queue_deepest = 0;
  int slots_deepest = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      throttled_cycles += int'(dut.u_step_feeder.throttled);
      queue_pushes += int'(dut.u_extrinsic_store.g_macro[0].queue_push);
      queue_pushes += int'(dut.u_extrinsic_store.g_macro[1].queue_push);
      if (int'(dut.u_extrinsic_store.g_macro[0].queue_count) > queue_deepest) begin
        queue_deepest = int'(dut.u_extrinsic_store.g_macro[0].queue_count);
      end
      if (int'(dut.u_extrinsic_store.g_macro[1].queue_count) > queue_deepest) begin
        queue_deepest = int'(dut.u_extrinsic_store.g_macro[1].queue_count);
      end
      if (int'(dut.u_qpp_interleaver.slot_count) > slots_deepest) begin
        slots_deepest = int'(dut.u_qpp_interleaver.slot_count);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int handle;
    int scanned;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("beats=%d", beat_percent)) begin
      beat_percent = 80;
    end
    handle = $fopen({case_dir, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/counts.txt", case_dir);
    end
    scanned = $fscanf(handle, "%d %d %d", block_count, beat_count, word_count);
    $fclose(handle);
    $readmemh({case_dir, "/blocks.hex"}, block_record);
    $readmemh({case_dir, "/llr.hex"}, beat_record);
    $readmemh({case_dir, "/hd.hex"}, word_record);
    for (int block = 0; block < block_count; block++) begin
      grants_left[block] = int'(block_record[block][45:41]);
    end
    $display("case %s: %0d blocks, %0d beats, %0d words, W %0d", case_dir, block_count, beat_count, word_count, WINDOW);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    fork
      send_blocks();
      begin
        while (drain_block < block_count && cycle < WATCHDOG) @(posedge clk);
      end
    join

    repeat (20) @(posedge clk);
    if (cycle >= WATCHDOG) begin
      fail("watchdog: decoding did not finish");
    end
    if (word_index != word_count) begin
      fail($sformatf("%0d hard-decision words, model %0d", word_index, word_count));
    end
    if (worst_iteration_margin == 1 << 30) begin
      $display("worst margin to K + 2W + 16 per half: %0d cycles, no full iteration", worst_half_margin);
    end else begin
      $display("worst margin to K + 2W + 16 per half: %0d cycles, to 2(K + 2W + 16) per iteration: %0d cycles",
               worst_half_margin, worst_iteration_margin);
    end
    $display("store write queue: %0d pushes, deepest %0d; window slots: deepest %0d; drain throttle: %0d cycles",
             queue_pushes, queue_deepest, slots_deepest, throttled_cycles);
    foreach (longest_iteration[length]) begin
      $display("longest iteration of K %0d: %0d cycles, against 2(K + W) = %0d",
               length, longest_iteration[length], 2 * (length + WINDOW));
    end
    if (errors == 0) begin
      $display("%0d passed, 0 failed", block_count);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("0 passed, %0d failed", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
