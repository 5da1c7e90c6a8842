// ---------------------------------------------------------------------------
// case_bench.sv : replays a model case through the whole pool
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module case_bench;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  // Both resets fall after time zero, so the asynchronous resets see an edge.
  initial begin
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  logic [63:0] desc_tdata = '0;
  logic        desc_tvalid = 1'b0;
  logic        desc_tready;
  logic        desc_tlast = 1'b0;

  logic [63:0] llr_tdata = '0;
  logic        llr_tvalid = 1'b0;
  logic        llr_tready;
  logic        llr_tlast = 1'b0;

  logic [31:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tready = 1'b1;
  logic        dec_tlast;
  logic [8:0]  dec_tuser;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [23:0] scan_out;

  always #5.68 clk = !clk;
  always #10.0 pclk = !pclk;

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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  localparam int MAX_BEATS = 400000;

  logic [63:0] desc_words [MAX_BEATS];
  logic [63:0] llr_words  [MAX_BEATS];
  logic [41:0] out_words  [MAX_BEATS];
  bit          desc_lasts [MAX_BEATS];
  bit          llr_lasts  [MAX_BEATS];
  int          desc_tb    [MAX_BEATS];
  int          llr_tb     [MAX_BEATS];
  int          out_first  [$];

  int desc_count;
  int llr_count;
  int out_count;

  // The tlast positions follow from the descriptors: a header gives the
  // code-block count, and each code block takes ceil((K + 4) / 3) beats.
  task automatic load_case(string dir);
    int file;
    int remaining;
    int llr_index;
    int tb_index;
    file = $fopen({dir, "/summary.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "case %s has no summary.txt", dir);
    end
    void'($fscanf(file, "%d %d %d", desc_count, llr_count, out_count));
    $fclose(file);
    $readmemh({dir, "/desc.hex"}, desc_words, 0, desc_count - 1);
    $readmemh({dir, "/llr.hex"}, llr_words, 0, llr_count - 1);
    $readmemh({dir, "/out.hex"}, out_words, 0, out_count - 1);

    remaining = 0;
    llr_index = 0;
    tb_index  = -1;
    for (int i = 0; i < desc_count; i++) begin
      if (remaining == 0) begin
        remaining     = int'(desc_words[i][13:8]);
        desc_lasts[i] = 1'b0;
        tb_index++;
        desc_tb[i]    = tb_index;
      end else begin
        desc_tb[i] = tb_index;
        int beats;
        remaining--;
        desc_lasts[i] = (remaining == 0);
        beats = (int'(desc_words[i][12:0]) + 4 + 2) / 3;
        for (int n = 0; n < beats; n++) begin
          llr_lasts[llr_index + n] = (n == beats - 1);
          llr_tb[llr_index + n]    = tb_index;
        end
        llr_index += beats;
      end
    end
    for (int i = 0; i < out_count; i++) begin
      if (i == 0 || out_words[i - 1][32]) out_first.push_back(i);
    end
    if (llr_index != llr_count) begin
      $fatal(1, "case %s: descriptors call for %0d LLR beats, the file has %0d",
             dir, llr_index, llr_count);
    end
  endtask

  // -------------------------------------------------------------------------
  // Drivers
  // -------------------------------------------------------------------------

  int input_gap = 0;
  bit drivers_on = 1'b0;

  bit desc_tready_at_edge;
  bit llr_tready_at_edge;

  always @(posedge clk) begin
    desc_tready_at_edge = desc_tvalid && desc_tready;
    llr_tready_at_edge  = llr_tvalid && llr_tready;
  end

  // The descriptor driver opens with one flush beat carrying tlast, which
  // the intake discards after reset.
  int desc_position = -1;
  int llr_position  = 0;

  initial begin
    wait (drivers_on);
    while (desc_position < desc_count) begin
      @(posedge clk);
      if (desc_tvalid && desc_tready) desc_position++;
      #1;
      if (!desc_tvalid || desc_tready_at_edge) begin
        desc_tvalid = 1'b0;
        if (desc_position < desc_count && $urandom_range(0, input_gap) == 0) begin
          desc_tdata  = (desc_position < 0) ? 64'd0 : desc_words[desc_position];
          desc_tlast  = (desc_position < 0) ? 1'b1 : desc_lasts[desc_position];
          desc_tvalid = 1'b1;
        end
      end
    end
  end

  initial begin
    wait (drivers_on);
    while (llr_position < llr_count) begin
      @(posedge clk);
      if (llr_tvalid && llr_tready) llr_position++;
      #1;
      if (!llr_tvalid || llr_tready_at_edge) begin
        llr_tvalid = 1'b0;
        if (llr_position < llr_count && $urandom_range(0, input_gap) == 0) begin
          llr_tdata  = llr_words[llr_position];
          llr_tlast  = llr_lasts[llr_position];
          llr_tvalid = 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output check
  // -------------------------------------------------------------------------

  int out_position = 0;

  int ready_percent = 100;

  always @(posedge clk) begin
    if (dec_tvalid && dec_tready) begin
      if (out_position >= out_count) begin
        errors++;
        $display("ERROR at cycle %0d: extra output beat %h", cycle, dec_tdata);
      end else if ({dec_tuser, dec_tlast, dec_tdata} !== out_words[out_position]) begin
        errors++;
        $display("ERROR at cycle %0d: beat %0d got user %h last %0d data %h, expected %h",
                 cycle, out_position, dec_tuser, dec_tlast, dec_tdata, out_words[out_position]);
      end
      out_position++;
    end
  end

  always @(posedge clk) begin
    #2;
    dec_tready = ($urandom_range(1, 100) <= ready_percent);
  end

  // -------------------------------------------------------------------------
  // Core reset in mid-traffic
  // -------------------------------------------------------------------------

  // After the release the descriptor stream loses the transport block it is
  // in or about to start, the LLR stream the one it is inside, and the older
  // of the two heads is then discarded.
  task automatic core_reset(int cycles);
    int desc_next;
    int llr_next;
    int first;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    desc_next = (desc_position < desc_count) ? desc_tb[desc_position] + 1 : out_first.size();
    if (llr_position >= llr_count) begin
      llr_next = out_first.size();
    end else if (llr_words[llr_position][55]) begin
      llr_next = llr_tb[llr_position];
    end else begin
      llr_next = llr_tb[llr_position] + 1;
    end
    first        = (desc_next > llr_next) ? desc_next : llr_next;
    out_position = (first < out_first.size()) ? out_first[first] : out_count;
    $display("core reset released at cycle %0d: transport block %0d is the next one out (descriptor %0d, LLR %0d, %0d TBs)", cycle, first, desc_next, llr_next, out_first.size());
    rst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string dir;
  int    reset_at;

  initial begin
    if (!$value$plusargs("case=%s", dir)) dir = "tests/cases/single";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gap=%d", input_gap)) input_gap = 0;
    load_case(dir);
    $display("case %s: %0d descriptor beats, %0d LLR beats, %0d output beats",
             dir, desc_count, llr_count, out_count);

    repeat (5) @(posedge clk);
    #1;
    rst_n      = 1'b1;
    presetn    = 1'b1;
    drivers_on = 1'b1;

    if ($value$plusargs("reset_at=%d", reset_at)) begin
      fork
        begin
          wait (cycle == reset_at);
          core_reset(6);
        end
      join_none
    end

    fork
      wait (out_position >= out_count);
      begin
        repeat (20 * llr_count + 200000) @(posedge clk);
        errors++;
        $display("ERROR: watchdog with %0d of %0d output beats", out_position, out_count);
      end
    join_any
    disable fork;

    repeat (100) @(posedge clk);
    if (dec_tvalid) begin
      errors++;
      $display("ERROR: output beat left over at the end");
    end
    if (errors == 0) begin
      $display("UNIT PASS case %s (%0d cycles)", dir, cycle);
    end else begin
      $display("UNIT FAIL case %s (%0d errors)", dir, errors);
      $error("case bench failed");
    end
    $finish;
  end

endmodule
