// ---------------------------------------------------------------------------
// pool_bench.sv : top-level unit bench with sub-decoder stand-ins
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module pool_bench;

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

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // -------------------------------------------------------------------------
  // Transport-block scenario
  // -------------------------------------------------------------------------

  typedef struct {
    int k;
    int budget;
    int pass_iter;
    int cycles;
    bit align;
    int expect_iter;
    bit corrupt;
  } block_t;

  typedef struct {
    int     tag;
    int     filler;
    bit     corrupt;
    block_t blocks[$];
  } tb_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          tb;
    bit          tb_start;
  } beat_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    logic [8:0]  user;
    logic [8:0]  mask;
  } out_beat_t;

  tb_t       tbs[$];
  beat_t     desc_beats[$];
  beat_t     llr_beats[$];
  out_beat_t expected[$][$];
  out_beat_t no_beats[$];

  int next_tag = 16;

  function automatic logic [23:0] crc_bits(bit bits[$], logic [23:0] poly);
    logic [23:0] state;
    bit          feedback;
    state = '0;
    foreach (bits[i]) begin
      feedback = state[23] ^ bits[i];
      state    = {state[22:0], 1'b0} ^ (feedback ? poly : 24'd0);
    end
    return state;
  endfunction

  localparam logic [23:0] POLY_A = 24'h864CFB;
  localparam logic [23:0] POLY_B = 24'h800063;

  function automatic block_t make_block(int k, int budget, int pass_iter, int cycles,
                                        bit align = 0, int expect_iter = -2, bit corrupt = 0);
    block_t b;
    b.k           = k;
    b.budget      = budget;
    b.pass_iter   = pass_iter;
    b.cycles      = cycles;
    b.align       = align;
    b.corrupt     = corrupt;
    if (expect_iter != -2) begin
      b.expect_iter = expect_iter;
    end else if (pass_iter != 0 && pass_iter <= budget) begin
      b.expect_iter = pass_iter;
    end else begin
      b.expect_iter = -1;
    end
    return b;
  endfunction

  // Builds the descriptor, the LLR beats and the expected output of one
  // transport block, and appends them to the stream queues.
  task automatic add_tb(tb_t tb);
    int          count;
    int          index;
    int          total;
    bit          stream[$];
    bit          block_bits[$][$];
    int          segment[$];
    int          cb_end[$];
    bit          cb_ok[$];
    bit          tb_ok;
    logic [23:0] crc;
    logic [63:0] word;
    out_beat_t   beat;
    int          position;

    index     = tbs.size();
    tb.tag    = next_tag;
    next_tag  = (next_tag + 1) % 256;
    count     = tb.blocks.size();

    // Payload and CRC24A
    total = 0;
    foreach (tb.blocks[r]) begin
      if (count == 1) begin
        segment.push_back(tb.blocks[r].k - tb.filler);
      end else begin
        segment.push_back(tb.blocks[r].k - 24 - (r == 0 ? tb.filler : 0));
      end
      total += segment[r];
    end
    for (int i = 0; i < total - 24; i++) begin
      stream.push_back(bit'($urandom_range(0, 1)));
    end
    crc = crc_bits(stream, POLY_A);
    for (int i = 23; i >= 0; i--) begin
      stream.push_back(crc[i]);
    end
    if (tb.corrupt) begin
      stream[0] = !stream[0];
    end
    tb_ok = (crc_bits(stream, POLY_A) == 0);

    // Segmentation, filler and CRC24B
    position = 0;
    foreach (tb.blocks[r]) begin
      bit bits[$];
      if (r == 0) begin
        for (int i = 0; i < tb.filler; i++) begin
          bits.push_back(1'b0);
        end
      end
      for (int i = 0; i < segment[r]; i++) begin
        bits.push_back(stream[position + i]);
      end
      position += segment[r];
      cb_end.push_back(position - 1);
      if (count > 1) begin
        crc = crc_bits(bits, POLY_B);
        for (int i = 23; i >= 0; i--) begin
          bits.push_back(crc[i]);
        end
        if (tb.blocks[r].corrupt) begin
          bits[bits.size() - 1] = !bits[bits.size() - 1];
        end
        cb_ok.push_back(crc_bits(bits, POLY_B) == 0);
      end else begin
        cb_ok.push_back(tb_ok);
      end
      block_bits.push_back(bits);
    end

    // Descriptor
    desc_beats.push_back('{data: 64'(tb.tag) | (64'(count) << 8) | (64'(tb.filler) << 14),
                           last: 1'b0, tb: index, tb_start: 1'b1});
    foreach (tb.blocks[r]) begin
      desc_beats.push_back('{data: 64'(tb.blocks[r].k) | (64'(tb.blocks[r].budget) << 13),
                             last: (r == count - 1), tb: index, tb_start: 1'b0});
    end

    // LLR beats
    foreach (tb.blocks[r]) begin
      int beats;
      beats = (tb.blocks[r].k + 4 + 2) / 3;
      for (int n = 0; n < beats; n++) begin
        word = '0;
        for (int t = 0; t < 3; t++) begin
          int i;
          i = 3 * n + t;
          word[18 * t +: 18] = 18'($urandom());
          if (i < tb.blocks[r].k) begin
            word[18 * t +: 6] = block_bits[r][i] ? 6'd44 : 6'd20;
          end
        end
        if (n == 0) begin
          word[11:6]  = 6'(tb.blocks[r].pass_iter);
          word[17:12] = 6'(tb.blocks[r].cycles);
          word[29:24] = 6'(tb.blocks[r].cycles >> 6);
          word[35:30] = 6'(tb.blocks[r].cycles >> 12);
          word[42]    = tb.blocks[r].align;
          word[54]    = 1'b1;
          word[55]    = (r == 0);
        end else begin
          word[55:54] = 2'b00;
        end
        word[63:56] = 8'(tb.tag);
        llr_beats.push_back('{data: word, last: (n == beats - 1), tb: index,
                              tb_start: (n == 0 && r == 0)});
      end
    end

    // Expected output beats
    expected.push_back(no_beats);
    for (int b = 0; b * 32 < stream.size(); b++) begin
      beat.data = '0;
      beat.user = '0;
      beat.mask = 9'h083;
      for (int j = 0; j < 32; j++) begin
        if (32 * b + j < stream.size()) begin
          beat.data[j] = stream[32 * b + j];
        end
      end
      beat.user[0] = (b == 0);
      foreach (cb_end[r]) begin
        if (cb_end[r] / 32 == b) begin
          beat.user[1] = 1'b1;
          beat.user[7] = cb_ok[r];
          if (tb.blocks[r].expect_iter >= 0) begin
            beat.user[6:2] = 5'(tb.blocks[r].expect_iter);
            beat.mask[6:2] = '1;
          end
        end
      end
      beat.last = ((b + 1) * 32 >= stream.size());
      if (beat.last) begin
        beat.user[8] = tb_ok;
        beat.mask[8] = 1'b1;
      end
      expected[index].push_back(beat);
    end

    tbs.push_back(tb);
  endtask

  function automatic tb_t empty_tb();
    tb_t tb;
    tb.tag     = 0;
    tb.filler  = 0;
    tb.corrupt = 0;
    tb.blocks.delete();
    return tb;
  endfunction

  function automatic tb_t single(block_t b, int filler = 0, bit corrupt = 0);
    tb_t tb;
    tb.filler  = filler;
    tb.corrupt = corrupt;
    tb.blocks.push_back(b);
    return tb;
  endfunction

  // -------------------------------------------------------------------------
  // Valid LTE sizes
  // -------------------------------------------------------------------------

  function automatic int lte_size(int index);
    if (index < 60) return 40 + 8 * index;
    if (index < 92) return 512 + 16 * (index - 59);
    if (index < 124) return 1024 + 32 * (index - 91);
    return 2048 + 64 * (index - 123);
  endfunction

  // -------------------------------------------------------------------------
  // Input drivers
  // -------------------------------------------------------------------------

  int desc_position = 0;
  int llr_position  = 0;
  int desc_stop     = 1 << 30;
  int llr_stop      = 1 << 30;
  int input_gap     = 3;
  bit drivers_on    = 1'b0;

  // Handshake seen at the last edge, and the next beat to offer
  bit desc_tready_seen;
  bit llr_tready_seen;
  int desc_position_next;
  int llr_position_next;

  always @(posedge clk) begin
    desc_tready_seen   = desc_tvalid && desc_tready;
    llr_tready_seen    = llr_tvalid && llr_tready;
    desc_position_next = desc_position + int'(desc_tready_seen);
    llr_position_next  = llr_position + int'(llr_tready_seen);
  end

  always @(posedge clk) begin
    if (desc_tvalid && desc_tready) begin
      desc_position <= desc_position + 1;
    end
    if (llr_tvalid && llr_tready) begin
      llr_position <= llr_position + 1;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (!desc_tvalid || desc_tready_seen) begin
        desc_tvalid = 1'b0;
        if (drivers_on && desc_position_next < desc_beats.size()
            && desc_position_next < desc_stop
            && $urandom_range(0, input_gap) == 0) begin
          desc_tdata  = desc_beats[desc_position_next].data;
          desc_tlast  = desc_beats[desc_position_next].last;
          desc_tvalid = 1'b1;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (!llr_tvalid || llr_tready_seen) begin
        llr_tvalid = 1'b0;
        if (drivers_on && llr_position_next < llr_beats.size()
            && llr_position_next < llr_stop
            && $urandom_range(0, input_gap) == 0) begin
          llr_tdata  = llr_beats[llr_position_next].data;
          llr_tlast  = llr_beats[llr_position_next].last;
          llr_tvalid = 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output monitor
  // -------------------------------------------------------------------------

  int  out_tb   = 0;
  int  out_beat = 0;
  int  ready_percent = 100;
  int  beats_seen = 0;

  always @(posedge clk) begin
    if (rst_n && dec_tvalid && dec_tready) begin
      beats_seen++;
      if (out_tb >= expected.size()) begin
        fail($sformatf("output beat beyond the last transport block: %h", dec_tdata));
      end else begin
        out_beat_t e;
        e = expected[out_tb][out_beat];
        if (dec_tdata !== e.data || dec_tlast !== e.last
            || ((dec_tuser ^ e.user) & e.mask) != 0) begin
          fail($sformatf("TB %0d beat %0d: got data %h last %0d user %h, expected %h %0d %h (mask %h)",
                         out_tb, out_beat, dec_tdata, dec_tlast, dec_tuser,
                         e.data, e.last, e.user, e.mask));
        end
        if (e.last) begin
          out_tb++;
          out_beat = 0;
        end else begin
          out_beat++;
        end
      end
    end
  end

  always @(posedge clk) begin
    #2;
    dec_tready = ($urandom_range(1, 100) <= ready_percent);
  end

  // -------------------------------------------------------------------------
  // Reorder buffer occupancy
  // -------------------------------------------------------------------------

  // A word written by a drain must not still hold data that output
  // reassembly has not released.
  bit live [512];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (live[i]) live[i] = 1'b0;
    end else begin
      if (dut.u_reorder_buffer.write_grant) begin
        if (live[dut.u_reorder_buffer.write_addr]) begin
          fail($sformatf("reorder word %0d overwritten before release",
                         dut.u_reorder_buffer.write_addr));
        end
        live[dut.u_reorder_buffer.write_addr] = 1'b1;
      end
      if (dut.u_reorder_buffer.read_grant && !live[dut.u_reorder_buffer.read_addr]) begin
        fail($sformatf("reorder word %0d read before it was written",
                       dut.u_reorder_buffer.read_addr));
      end
      if (dut.u_reorder_buffer.release_valid) begin
        for (int i = 0; i < dut.u_reorder_buffer.release_words; i++) begin
          live[(dut.u_reorder_buffer.release_start + i) % 512] = 1'b0;
        end
      end
    end
  end

  // Cases reached

  int held_drain_cycles = 0;
  int llr_discards      = 0;
  int desc_discards     = 0;

  always @(posedge clk) begin
    if ((dut.u_hd_collector.pending & ~dut.u_hd_collector.check_fits) != 0) begin
      held_drain_cycles++;
    end
    if (!dut.u_stream_intake.synced && dut.u_stream_intake.heads_ready
        && !dut.u_stream_intake.tags_match) begin
      if (dut.u_stream_intake.llr_is_older) llr_discards++;
      else desc_discards++;
    end
  end

  // -------------------------------------------------------------------------
  // Reset rules
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n && (desc_tready || llr_tready)) begin
      fail("tready high while rst_n is asserted");
    end
  end

  // First transport block that decodes after a core reset: the descriptor
  // stream loses the one it is in or about to start, the LLR stream the one
  // it is inside, and the older of the two is then discarded.
  function automatic int first_after_reset();
    int desc_next;
    int llr_next;
    if (desc_position_next < desc_beats.size()) begin
      desc_next = desc_beats[desc_position_next].tb + 1;
    end else begin
      desc_next = tbs.size();
    end
    if (llr_position_next < llr_beats.size()) begin
      llr_next = llr_beats[llr_position_next].tb
                 + (llr_beats[llr_position_next].tb_start ? 0 : 1);
    end else begin
      llr_next = tbs.size();
    end
    return (desc_next > llr_next) ? desc_next : llr_next;
  endfunction

  int resets_done = 0;

  // A skip makes the combiner drop LLR beats during the reset, up to the
  // transport block that many ahead of the next descriptor, which leaves the
  // descriptor stream the older.
  task automatic core_reset(int cycles, int llr_skip = 0);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    if (llr_skip > 0) begin
      int target;
      target = desc_beats[desc_position_next].tb + llr_skip;
      while (llr_position < llr_beats.size()
             && !(llr_beats[llr_position].tb_start && llr_beats[llr_position].tb == target)) begin
        llr_position++;
      end
      llr_position_next = llr_position;
      llr_tvalid        = 1'b0;
    end
    out_tb   = first_after_reset();
    out_beat = 0;
    $display("core reset at cycle %0d: next transport block out is %0d", cycle, out_tb);
    rst_n = 1'b1;
    resets_done++;
  endtask

  // -------------------------------------------------------------------------
  // Credit collisions
  // -------------------------------------------------------------------------

  int simultaneous_requests = 0;
  logic [3:0] request_before = '0;

  always @(posedge clk) begin
    logic [3:0] rising;
    rising = dut.iter_req_valid & ~request_before;
    if ($countones(rising) > 1) begin
      simultaneous_requests++;
    end
    request_before <= dut.iter_req_valid;
  end

  // -------------------------------------------------------------------------
  // APB access
  // -------------------------------------------------------------------------

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Memory BIST start, refused while a descriptor is part-received or a
  // block is in flight, accepted when the pool is idle.
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDR_BIST_PASS = 12'h00C;

  task automatic bist_start(bit expect_refusal, string where);
    logic [31:0] rdata;
    bit          slverr;
    apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, rdata, slverr);
    if (slverr != expect_refusal) begin
      fail($sformatf("BIST start %s: PSLVERR %0d, expected %0d", where, slverr, expect_refusal));
    end else begin
      $display("BIST start %s: %s at cycle %0d", where, slverr ? "refused" : "accepted", cycle);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] rdata;
    bit          slverr;
    do begin
      repeat (50) @(posedge clk);
      apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, slverr);
    end while (rdata[0] != 1'b1 || rdata[1] != 1'b0);
  endtask

  function automatic int header_of(int tb);
    foreach (desc_beats[i]) begin
      if (desc_beats[i].tb == tb && desc_beats[i].tb_start) return i;
    end
    return desc_beats.size();
  endfunction

  function automatic int llr_start_of(int tb);
    foreach (llr_beats[i]) begin
      if (llr_beats[i].tb == tb && llr_beats[i].tb_start) return i;
    end
    return llr_beats.size();
  endfunction

  bit sequence_done = 1'b0;

  task automatic bist_sequence();
    logic [31:0] rdata;
    bit          slverr;

    // Started idle, after the first transport blocks are out
    desc_stop = header_of(4);
    llr_stop  = llr_start_of(4);
    wait (out_tb >= 4);
    wait_idle();
    bist_start(1'b0, "idle");
    wait_idle();
    apb_access(1'b0, ADDR_STATUS, 32'd0, rdata, slverr);
    if (rdata[2] != 1'b1) fail("BIST done not reported after an accepted start");
    apb_access(1'b0, ADDR_BIST_PASS, 32'd0, rdata, slverr);
    if (rdata[18:16] != 3'b111) begin
      fail($sformatf("top macros did not pass BIST: BIST_PASS %h", rdata));
    end

    // Started with only the header of a descriptor taken
    desc_stop = header_of(4) + 1;
    wait (desc_position == desc_stop);
    repeat (40) @(posedge clk);
    bist_start(1'b1, "with a part-received descriptor");

    // Started idle but for LLR beats of the next transport block held in the
    // intake
    desc_stop = header_of(7);
    llr_stop  = llr_start_of(7) + 2;
    wait (out_tb >= 7 && llr_position == llr_stop);
    wait_idle();
    bist_start(1'b1, "with LLR beats held in the intake");
    llr_stop = 1 << 30;

    // Started while blocks are in flight
    desc_stop = header_of(9);
    wait (dut.u_scheduler.in_flight != 0);
    bist_start(1'b1, "while blocks are in flight");
    desc_stop = 1 << 30;
    sequence_done = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Scenarios
  // -------------------------------------------------------------------------

  // The first transport block after the power-up reset is discarded by the
  // intake, so every scenario starts with a short one that is not expected.
  task automatic add_sacrificial();
    add_tb(single(make_block(40, 1, 1, 50)));
  endtask

  task automatic scenario_reorder();
    tb_t tb;
    add_sacrificial();

    // Slow 2048-bit head, slower 6144-bit second block, then fast blocks
    add_tb(single(make_block(2048, 16, 0, 1000, 0, 16)));
    add_tb(single(make_block(6144, 8, 0, 3000, 0, 8)));
    for (int i = 0; i < 6; i++) begin
      add_tb(single(make_block(6144, 4, 1, 300)));
    end

    // Small head ahead of large blocks in one transport block
    tb = empty_tb();
    tb.filler = 8;
    tb.blocks.push_back(make_block(64, 4, 2, 100));
    for (int i = 0; i < 4; i++) begin
      tb.blocks.push_back(make_block(6144, 4, 1, 300));
    end
    add_tb(tb);

    // Slow head at 16 iterations ahead of fast blocks
    add_tb(single(make_block(1024, 16, 16, 250)));
    for (int i = 0; i < 6; i++) begin
      add_tb(single(make_block(4096, 3, 1, 100)));
    end
  endtask

  task automatic scenario_credit();
    tb_t tb;
    add_sacrificial();

    // Two requests in one cycle for one credit: the lower index wins
    tb = empty_tb();
    tb.blocks.push_back(make_block(64, 2, 1, 100, 1, 1));
    tb.blocks.push_back(make_block(64, 1, 0, 3000, 1, 2));
    tb.blocks.push_back(make_block(64, 1, 0, 3000, 1, 1));
    add_tb(tb);

    // Early stop gives three credits, a later block uses them all
    tb = empty_tb();
    tb.blocks.push_back(make_block(64, 4, 1, 100, 0, 1));
    tb.blocks.push_back(make_block(64, 2, 0, 600, 0, 5));
    tb.blocks.push_back(make_block(64, 1, 0, 9000, 0, 1));
    add_tb(tb);

    // Cap of 16 iterations holds although credit is left
    tb = empty_tb();
    tb.blocks.push_back(make_block(64, 16, 1, 100, 0, 1));
    tb.blocks.push_back(make_block(64, 15, 0, 300, 0, 16));
    add_tb(tb);

    // Credits stay inside their transport block
    tb = empty_tb();
    tb.blocks.push_back(make_block(64, 8, 1, 100, 0, 1));
    add_tb(tb);
    add_tb(single(make_block(64, 2, 0, 2000, 0, 2)));
  endtask

  task automatic scenario_packing();
    add_sacrificial();
    for (int t = 0; t < 24; t++) begin
      tb_t tb;
      int  count;
      tb = empty_tb();
      count = (t % 3 == 0) ? 1 : $urandom_range(2, 4);
      tb.filler  = $urandom_range(0, 1) ? $urandom_range(0, 63) : 0;
      tb.corrupt = (t % 7 == 5);
      for (int r = 0; r < count; r++) begin
        int k;
        k = lte_size($urandom_range(0, 187));
        if (k > 1536) k = lte_size($urandom_range(0, 100));
        if (count > 1 && k < 56 + tb.filler) k = lte_size(20);
        if (count == 1 && k < tb.filler + 40) k = lte_size(20);
        tb.blocks.push_back(make_block(k, 4, $urandom_range(1, 3), 40 + $urandom_range(0, 60),
                                       0, -2, (t % 11 == 3) && r == 0));
      end
      add_tb(tb);
    end
    add_tb(single(make_block(6144, 2, 1, 200), 40));
    add_tb(single(make_block(40, 2, 1, 50), 0));
    ready_percent = 60;
  endtask

  task automatic scenario_resync();
    add_sacrificial();
    for (int t = 0; t < 30; t++) begin
      tb_t tb;
      int  count;
      tb = empty_tb();
      count = (t % 2 == 0) ? 1 : $urandom_range(2, 3);
      for (int r = 0; r < count; r++) begin
        tb.blocks.push_back(make_block(lte_size($urandom_range(10, 60)), 3, 1, 60));
      end
      add_tb(tb);
    end
  endtask

  task automatic scenario_bist();
    add_sacrificial();
    for (int t = 0; t < 12; t++) begin
      tb_t tb;
      tb = empty_tb();
      tb.blocks.push_back(make_block(lte_size($urandom_range(20, 80)), 3, 1, 200));
      if (t % 3 == 1) begin
        tb.blocks.push_back(make_block(lte_size($urandom_range(20, 80)), 3, 2, 200));
      end
      add_tb(tb);
    end
  endtask

  // Resets in the places that matter: inside a descriptor, inside a later
  // code block of a transport block, and with a descriptor already taken
  // while its LLR beats have not started (with LLR beats lost as well).
  task automatic resync_resets();
    wait (desc_position_next > 12 && !desc_beats[desc_position_next].tb_start
          && desc_position_next < desc_beats.size());
    core_reset(5);

    wait (llr_position_next < llr_beats.size()
          && llr_beats[llr_position_next].tb > 12
          && !llr_beats[llr_position_next].tb_start
          && llr_beats[llr_position_next].data[54] == 1'b1);
    core_reset(3);

    wait (llr_position_next < llr_beats.size()
          && llr_beats[llr_position_next].tb > 20
          && llr_beats[llr_position_next].tb_start
          && desc_position_next < desc_beats.size()
          && desc_beats[desc_position_next].tb > llr_beats[llr_position_next].tb);
    core_reset(4, 2);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string test;
  int    limit;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "packing";
    limit = 400000;

    case (test)
      "reorder": begin
        input_gap = 0;
        scenario_reorder();
      end
      "credit": begin
        input_gap = 0;
        scenario_credit();
      end
      "packing": scenario_packing();
      "resync":  scenario_resync();
      "bist":    scenario_bist();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    $display("test %s: %0d transport blocks, %0d descriptor beats, %0d LLR beats",
             test, tbs.size(), desc_beats.size(), llr_beats.size());
    out_tb = 1;

    repeat (5) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    drivers_on = 1'b1;

    fork
      if (test == "resync") resync_resets();
      if (test == "bist") bist_sequence();
    join_none

    if (test != "bist") sequence_done = 1'b1;

    fork
      wait (out_tb >= tbs.size() && sequence_done);
      begin
        repeat (limit) @(posedge clk);
        fail($sformatf("watchdog: only %0d of %0d transport blocks out", out_tb, tbs.size()));
      end
    join_any
    disable fork;

    repeat (50) @(posedge clk);
    if (dec_tvalid) fail("output beat left over at the end");
    $display("cases reached: drains held for space %0d cycles, LLR blocks discarded %0d, descriptors discarded %0d",
             held_drain_cycles, llr_discards, desc_discards);
    if (test == "reorder" && held_drain_cycles == 0) begin
      fail("no drain ever waited for reorder space");
    end
    if (test == "resync" && (llr_discards == 0 || desc_discards == 0)) begin
      fail("the tag comparison did not discard on both streams");
    end
    if (test == "resync" && resets_done != 3) begin
      fail($sformatf("only %0d of 3 core resets were applied", resets_done));
    end
    if (test == "credit" && simultaneous_requests == 0) begin
      fail("no two credit requests met in one cycle");
    end
    if (errors == 0) begin
      $display("UNIT PASS %s (%0d cycles, %0d beats)", test, cycle, beats_seen);
    end else begin
      $display("UNIT FAIL %s (%0d errors)", test, errors);
      $error("unit bench failed");
    end
    $finish;
  end

endmodule
