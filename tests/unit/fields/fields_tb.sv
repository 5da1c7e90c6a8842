// ---------------------------------------------------------------------------
// fields_tb.sv : pool testbench for out-of-range descriptor and LLR cases
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fields_tb;

  localparam int DESC_WORDS   = 4096;
  localparam int LLR_WORDS    = 65536;
  localparam int OUT_WORDS    = 16384;
  localparam int TB_LIMIT     = 256;
  localparam int REPORT_LIMIT = 20;
  localparam int RESET_CYCLES = 12;
  localparam int APB_TIMEOUT  = 256;

  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_TB_COUNT   = 12'h014;
  localparam logic [11:0] REG_CB_COUNT   = 12'h018;
  localparam logic [11:0] REG_TB_CRC     = 12'h01C;
  localparam logic [11:0] REG_ITER_COUNT = 12'h020;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  always #5.68 clk = !clk;

  initial begin
    #3.3;
    forever #10.0 pclk = !pclk;
  end

  // Both resets fall after time zero, so the asynchronous clears see an edge.
  initial begin
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic [63:0] desc_tdata  = '0;
  logic        desc_tvalid = 1'b0;
  logic        desc_tready;
  logic        desc_tlast  = 1'b0;
  logic [63:0] llr_tdata   = '0;
  logic        llr_tvalid  = 1'b0;
  logic        llr_tready;
  logic        llr_tlast   = 1'b0;
  logic [31:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tready  = 1'b0;
  logic        dec_tlast;
  logic [8:0]  dec_tuser;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [23:0] scan_out;

  tdec_pool dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .desc_tdata  (desc_tdata),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .desc_tlast  (desc_tlast),
    .llr_tdata   (llr_tdata),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tlast   (llr_tlast),
    .dec_tdata   (dec_tdata),
    .dec_tvalid  (dec_tvalid),
    .dec_tready  (dec_tready),
    .dec_tlast   (dec_tlast),
    .dec_tuser   (dec_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  longint cycle       = 0;
  longint idle_cycles = 0;
  int     errors      = 0;
  int     reported    = 0;
  bit     drivers_on  = 1'b0;
  bit     stopped     = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Beat mismatches are printed up to the limit, the end-of-run findings
  // always.
  task automatic report(input string message, input bit always_shown = 1'b0);
    errors++;
    if (always_shown || reported < REPORT_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    if (!always_shown) reported++;
  endtask

  // Each stream keeps its own xorshift state, so the stimulus does not
  // depend on the order in which the simulator runs its processes.
  int unsigned desc_state;
  int unsigned llr_state;
  int unsigned ready_state;
  int          gap_percent   = 20;
  int          ready_percent = 70;

  function automatic bit chance(ref int unsigned state, input int percent);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (state % 100) < percent;
  endfunction

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  logic [63:0] desc_word [DESC_WORDS];
  logic [63:0] llr_word  [LLR_WORDS];
  logic [41:0] out_word  [OUT_WORDS];
  logic [41:0] out_mask  [OUT_WORDS];
  bit          desc_last [DESC_WORDS];
  bit          llr_last  [LLR_WORDS];

  int desc_total;
  int llr_total;
  int out_total;
  int tb_total;
  int estimated_cycles;

  int tb_tag       [TB_LIMIT];
  int tb_blocks    [TB_LIMIT];
  int tb_out_first [TB_LIMIT];
  int tb_out_count [TB_LIMIT];

  // Expected TBs that give output, in order; the n-th TB the pool closes
  // with dec_tlast is compared with the n-th of these.
  int output_tb [$];

  task automatic load_case(input string folder);
    int file;
    int row [11];
    int blocks;
    int iterations;
    int failures;

    file = $fopen({folder, "/summary.txt"}, "r");
    if (file == 0) $fatal(1, "case %s has no summary.txt", folder);
    void'($fscanf(file, "%d %d %d %d %d %d %d %d", desc_total, llr_total, out_total, tb_total,
                  blocks, iterations, failures, estimated_cycles));
    $fclose(file);
    if (desc_total > DESC_WORDS || llr_total > LLR_WORDS || out_total > OUT_WORDS || tb_total > TB_LIMIT)
      $fatal(1, "case %s is larger than the bench's tables", folder);

    $readmemh({folder, "/desc.hex"}, desc_word, 0, desc_total - 1);
    $readmemh({folder, "/llr.hex"}, llr_word, 0, llr_total - 1);
    if (out_total > 0) $readmemh({folder, "/out.hex"}, out_word, 0, out_total - 1);

    // A case without mask.hex is checked in every bit.
    for (int i = 0; i < OUT_WORDS; i++) out_mask[i] = '1;
    file = $fopen({folder, "/mask.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      if (out_total > 0) $readmemh({folder, "/mask.hex"}, out_mask, 0, out_total - 1);
    end

    file = $fopen({folder, "/tbs.txt"}, "r");
    if (file == 0) $fatal(1, "case %s has no tbs.txt", folder);
    for (int tb = 0; tb < tb_total; tb++) begin
      if ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", row[0], row[1], row[2], row[3], row[4],
                  row[5], row[6], row[7], row[8], row[9], row[10]) != 11)
        $fatal(1, "case %s: tbs.txt ends at row %0d", folder, tb);
      tb_tag[tb]       = row[1];
      tb_blocks[tb]    = row[2];
      tb_out_first[tb] = row[8];
      tb_out_count[tb] = row[9];
      if (row[9] > 0) output_tb.push_back(tb);
    end
    $fclose(file);

    // tlast goes with the beat before each header and each code-block
    // start, and with the last beat of each stream.
    for (int i = 0; i < desc_total; i++)
      desc_last[i] = (i == desc_total - 1) || desc_word[i + 1][63];
    for (int i = 0; i < llr_total; i++)
      llr_last[i] = (i == llr_total - 1) || llr_word[i + 1][54];
  endtask

  // -------------------------------------------------------------------------
  // Input drivers
  // -------------------------------------------------------------------------

  int desc_taken = 0;
  int llr_taken  = 0;

  always @(posedge clk) begin
    automatic bit taken = desc_tvalid && desc_tready;
    automatic int next  = desc_taken + int'(taken);
    if (taken) desc_taken <= next;
    if (!desc_tvalid || taken) begin
      if (drivers_on && !stopped && next < desc_total && !chance(desc_state, gap_percent)) begin
        desc_tvalid <= 1'b1;
        desc_tdata  <= desc_word[next];
        desc_tlast  <= desc_last[next];
      end else begin
        desc_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    automatic bit taken = llr_tvalid && llr_tready;
    automatic int next  = llr_taken + int'(taken);
    if (taken) llr_taken <= next;
    if (!llr_tvalid || taken) begin
      if (drivers_on && !stopped && next < llr_total && !chance(llr_state, gap_percent)) begin
        llr_tvalid <= 1'b1;
        llr_tdata  <= llr_word[next];
        llr_tlast  <= llr_last[next];
      end else begin
        llr_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    dec_tready <= drivers_on && chance(ready_state, ready_percent);
  end

  // -------------------------------------------------------------------------
  // Output monitor
  // -------------------------------------------------------------------------

  // Beats are grouped into the TBs that dec_tlast closes. got_count and
  // got_iterations hold each closed or open TB in that order.
  int     out_taken    = 0;
  int     group        = 0;
  int     group_beat   = 0;
  int     got_count    [TB_LIMIT + 1];
  int     got_wrong    [TB_LIMIT + 1];
  string  got_iterations [TB_LIMIT + 1];
  longint got_end_cycle [TB_LIMIT + 1];

  logic [41:0] held_beat;
  bit          held     = 1'b0;
  int          dump     = 0;

  function automatic string beat_text(input logic [41:0] word);
    return $sformatf("user %03h last %0d data %08h", word[41:33], word[32], word[31:0]);
  endfunction

  always @(posedge clk) begin
    automatic logic [41:0] word = {dec_tuser, dec_tlast, dec_tdata};
    automatic int expected_tb;
    automatic int position;

    // A beat once offered stays unchanged until it is taken.
    if (held && (!dec_tvalid || word !== held_beat))
      report($sformatf("output beat changed or withdrawn before it was taken: %s, then valid %0d %s",
                       beat_text(held_beat), dec_tvalid, beat_text(word)));
    held      <= dec_tvalid && !dec_tready;
    held_beat <= word;

    if (dec_tvalid && dec_tready) begin
      out_taken <= out_taken + 1;
      if (dump != 0) $fdisplay(dump, "%011h", word);
      if (group > TB_LIMIT) begin
        report($sformatf("output beat %0d beyond every table: %s", out_taken, beat_text(word)));
      end else begin
        got_count[group]     <= got_count[group] + 1;
        got_end_cycle[group] <= cycle;
        if (word[34])
          got_iterations[group] <= {got_iterations[group], got_iterations[group] == "" ? "" : ",",
                                    $sformatf("%0d", word[39:35])};
        if (group < output_tb.size() && group_beat < tb_out_count[output_tb[group]]) begin
          expected_tb = output_tb[group];
          position    = tb_out_first[expected_tb] + group_beat;
          if (((word ^ out_word[position]) & out_mask[position]) != '0) begin
            got_wrong[group] <= got_wrong[group] + 1;
            report($sformatf("TB %0d beat %0d: got %s, expected %s under mask %011h", expected_tb,
                             group_beat, beat_text(word), beat_text(out_word[position]),
                             out_mask[position]));
          end
        end else begin
          got_wrong[group] <= got_wrong[group] + 1;
          report($sformatf("output group %0d beat %0d is beyond the expected TB: %s", group,
                           group_beat, beat_text(word)));
        end
      end
      if (dec_tlast) begin
        group      <= group + 1;
        group_beat <= 0;
      end else begin
        group_beat <= group_beat + 1;
      end
    end
  end

  always @(posedge clk) begin
    if ((desc_tvalid && desc_tready) || (llr_tvalid && llr_tready) || (dec_tvalid && dec_tready))
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
  end

  task automatic report_end(input string message);
    report(message, 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // APB reads
  // -------------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit good);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    good        = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    value = apb_prdata;
    good  = (apb_pready === 1'b1) && !apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------------

  function automatic string expected_iterations(input int tb);
    string text = "";
    for (int beat = 0; beat < tb_out_count[tb]; beat++) begin
      automatic int position = tb_out_first[tb] + beat;
      if (out_word[position][34]) begin
        if (text != "") text = {text, ","};
        text = {text, out_mask[position][39:35] == 5'h1F ? $sformatf("%0d", out_word[position][39:35]) : "x"};
      end
    end
    return text == "" ? "-" : text;
  endfunction

  task automatic print_summary();
    $display("");
    $display("tb   tag  blocks  beats      iterations            mismatches  last_beat_cycle");
    for (int tb = 0; tb < tb_total; tb++) begin
      automatic int    index = -1;
      automatic int    got   = 0;
      automatic int    wrong = 0;
      automatic string seen  = "-";
      automatic string ended = "-";
      foreach (output_tb[n]) if (output_tb[n] == tb) index = n;
      if (index >= 0) begin
        got   = got_count[index];
        wrong = got_wrong[index];
        if (got_iterations[index] != "") seen = got_iterations[index];
        if (got < tb_out_count[tb]) wrong += tb_out_count[tb] - got;
        if (got > 0) ended = $sformatf("%0d", got_end_cycle[index]);
      end
      $display("%-4d %-4d %-7d %-10s %-21s %-11d %s", tb, tb_tag[tb], tb_blocks[tb],
               $sformatf("%0d/%0d", got, tb_out_count[tb]),
               $sformatf("%s/%s", seen, expected_iterations(tb)), wrong, ended);
    end
    for (int n = output_tb.size(); n <= group && n <= TB_LIMIT; n++) begin
      if (got_count[n] > 0) begin
        $display("extra output group %0d: %0d beats, iterations %s, last beat at cycle %0d", n,
                 got_count[n], got_iterations[n] == "" ? "-" : got_iterations[n], got_end_cycle[n]);
      end
    end
    $display("");
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string  folder;
  string  dump_file;
  int     seed        = 1;
  longint quiet       = 60000;
  longint stall_limit = 400000;
  longint cycle_limit;

  initial begin
    automatic string    ending = "";
    automatic bit       good;
    automatic bit       read_good = 1'b1;
    automatic logic [31:0] value;
    automatic logic [31:0] registers [5];

    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("quiet=%d", quiet));
    void'($value$plusargs("stall=%d", stall_limit));
    if ($value$plusargs("dump=%s", dump_file)) dump = $fopen(dump_file, "w");
    desc_state  = 32'h1234_5678 ^ seed;
    llr_state   = 32'h9ABC_DEF1 ^ (seed * 3);
    ready_state = 32'h0F1E_2D3C ^ (seed * 7);
    for (int n = 0; n <= TB_LIMIT; n++) begin
      got_count[n]      = 0;
      got_wrong[n]      = 0;
      got_iterations[n] = "";
      got_end_cycle[n]  = 0;
    end

    load_case(folder);
    cycle_limit = 4 * longint'(estimated_cycles) + 1000000;
    void'($value$plusargs("limit=%d", cycle_limit));
    $display("case %s: %0d TBs, %0d descriptor beats, %0d LLR beats, %0d output beats, gap %0d%%, ready %0d%%, seed %0d",
             folder, tb_total, desc_total, llr_total, out_total, gap_percent, ready_percent, seed);

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    drivers_on = 1'b1;

    // The run ends once every input beat is taken and every expected beat
    // has come, and then stays open for the quiet period to catch extra
    // output. A pool that moves no beat for the stall limit has hung.
    while (ending == "") begin
      @(posedge clk);
      if (desc_taken >= desc_total && llr_taken >= llr_total && out_taken >= out_total)
        ending = "done";
      else if (idle_cycles >= stall_limit)
        ending = "stall";
      else if (cycle >= cycle_limit)
        ending = "limit";
    end
    if (ending == "done") begin
      repeat (quiet) @(posedge clk);
    end
    stopped = 1'b1;

    if (ending == "stall")
      report_end($sformatf("hang: no beat moved for %0d cycles, %0d of %0d descriptor beats, %0d of %0d LLR beats and %0d of %0d output beats taken",
                       stall_limit, desc_taken, desc_total, llr_taken, llr_total, out_taken, out_total));
    if (ending == "limit")
      report_end($sformatf("watchdog at cycle %0d, %0d of %0d output beats taken", cycle, out_taken, out_total));

    // Counts by TB
    for (int n = 0; n < output_tb.size(); n++) begin
      if (got_count[n] < tb_out_count[output_tb[n]])
        report_end($sformatf("TB %0d gave %0d of its %0d output beats", output_tb[n], got_count[n],
                         tb_out_count[output_tb[n]]));
      else if (got_count[n] > tb_out_count[output_tb[n]])
        report_end($sformatf("TB %0d gave %0d output beats, %0d expected", output_tb[n], got_count[n],
                         tb_out_count[output_tb[n]]));
    end
    if (out_taken > out_total)
      report_end($sformatf("%0d output beats taken, %0d expected", out_taken, out_total));

    // Registers, and the pool's idle flag after the quiet period
    foreach (registers[n]) begin
      apb_read(n == 0 ? REG_STATUS : n == 1 ? REG_TB_COUNT : n == 2 ? REG_CB_COUNT :
               n == 3 ? REG_TB_CRC : REG_ITER_COUNT, value, good);
      registers[n] = value;
      read_good &= good;
    end
    $display("registers: STATUS %h TB_COUNT %0d CB_COUNT %0d TB_CRC_FAIL %0d ITER_COUNT %0d",
             registers[0], registers[1], registers[2], registers[3], registers[4]);
    if (!read_good) report_end("an APB read of the registers failed");
    else if (!registers[0][0]) report_end("the pool is not idle at the end of the run");

    print_summary();
    if (reported > REPORT_LIMIT) $display("(%0d further errors not shown)", reported - REPORT_LIMIT);
    $display("ended by %s at cycle %0d", ending, cycle);
    if (errors == 0) begin
      $display("BENCH PASS case %s", folder);
    end else begin
      $display("BENCH FAIL case %s (%0d errors)", folder, errors);
    end
    if (dump != 0) $fclose(dump);
    $finish;
  end

endmodule
