// ---------------------------------------------------------------------------
// extrinsic_store_tb.sv : extrinsic store against its write queue rule
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module extrinsic_store_tb;

  localparam int TRAFFIC_CYCLES = 40000;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic        read_valid = 1'b0;
  logic [12:0] read_position = '0;
  logic [9:0]  read_field;
  logic        write_valid = 1'b0;
  logic [12:0] write_position = '0;
  logic [9:0]  write_field = '0;
  logic        write_idle;
  logic [31:0] ext0_rdata;
  logic [31:0] ext1_rdata;

  extrinsic_store dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_valid     (read_valid),
    .read_position  (read_position),
    .read_field     (read_field),
    .write_valid    (write_valid),
    .write_position (write_position),
    .write_field    (write_field),
    .write_idle     (write_idle),
    .bist_en        (1'b0),
    .a_bist_men     (1'b0),
    .a_bist_ren     (1'b0),
    .a_bist_addr    (10'd0),
    .b_bist_men     (1'b0),
    .b_bist_wen     (1'b0),
    .b_bist_addr    (10'd0),
    .b_bist_din     (32'd0),
    .b_bist_bm      (32'd0),
    .ext0_rdata     (ext0_rdata),
    .ext1_rdata     (ext1_rdata)
  );

  // -------------------------------------------------------------------------
  // Reference model
  // -------------------------------------------------------------------------

  // The model follows the store's rule for a read and a write of one word:
  // the read gets the macro, the write waits in its macro's queue and
  // leaves in a later cycle with no direct write to that macro and no read
  // of the queued word.
  typedef struct packed {
    logic [12:0] position;
    logic [9:0]  field;
  } entry_t;

  logic [9:0] memory [8192];
  logic       written [8192];
  entry_t     queue [2][$];

  function automatic logic [9:0] word_of(logic [12:0] position);
    return position[10:1];
  endfunction

  function automatic void model_cycle(logic read, logic [12:0] read_at, logic write, logic [12:0] write_at,
                                      logic [9:0] value);
    for (int macro = 0; macro < 2; macro++) begin
      logic read_here;
      logic write_here;
      logic collides;
      logic direct;
      logic blocked;
      read_here  = read && (read_at[0] == macro[0]);
      write_here = write && (write_at[0] == macro[0]);
      collides   = write_here && read_here && (word_of(write_at) == word_of(read_at));
      direct     = write_here && !collides;
      blocked    = read_here && (queue[macro].size() > 0) && (word_of(queue[macro][0].position) == word_of(read_at));
      if (direct) begin
        memory[write_at]  = value;
        written[write_at] = 1'b1;
      end
      if (queue[macro].size() > 0 && !direct && !blocked) begin
        memory[queue[macro][0].position]  = queue[macro][0].field;
        written[queue[macro][0].position] = 1'b1;
        void'(queue[macro].pop_front());
      end
      if (collides) begin
        queue[macro].push_back('{position: write_at, field: value});
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int errors = 0;
  int pushes = 0;
  int pushes_low_bit6 = 0;
  int busy_writes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t CHECK FAIL: %s", $time, message);
    end
  endfunction

  // Read data returns two cycles after the read, so each iteration checks
  // the read that it applied two iterations before.
  logic       expect_valid [$];
  logic [9:0] expect_value [$];
  logic [12:0] expect_position [$];

  task automatic apply(logic read, logic [12:0] read_at, logic write, logic [12:0] write_at, logic [9:0] value);
    read_valid     = read;
    read_position  = read_at;
    write_valid    = write;
    write_position = write_at;
    write_field    = value;
    expect_valid.push_back(read);
    expect_value.push_back(read ? memory[read_at] : 10'd0);
    expect_position.push_back(read_at);
    model_cycle(read, read_at, write, write_at, value);
  endtask

  // Inputs change and outputs are sampled 1 ns after the rising edge.
  task automatic step();
    @(posedge clk);
    #1;
    if (write_idle !== (queue[0].size() == 0 && queue[1].size() == 0)) begin
      fail($sformatf("write_idle %b, queues hold %0d and %0d writes", write_idle, queue[0].size(), queue[1].size()));
    end
    if (expect_valid.size() == 2) begin
      if (expect_valid[0] && read_field !== expect_value[0]) begin
        fail($sformatf("read of position %0d gave %03h, expected %03h", expect_position[0], read_field, expect_value[0]));
      end
      void'(expect_valid.pop_front());
      void'(expect_value.pop_front());
      void'(expect_position.pop_front());
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      apply(1'b0, '0, 1'b0, '0, '0);
      step();
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Writes go to fields 0 and 1 of each word and reads to field 2, so that
  // a read and a write can meet on one word without one position being
  // read while its write is pending, as in a half-iteration.
  initial begin
    logic        read;
    logic [12:0] read_at;
    logic        write;
    logic [12:0] write_at;
    logic [9:0]  value;

    for (int position = 0; position < 8192; position++) begin
      written[position] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(2);

    // Field 2 of every word
    for (int word = 0; word < 2048; word++) begin
      apply(1'b0, '0, 1'b1, {2'd2, 11'(word)}, 10'($urandom));
      step();
    end

    // Reads, writes and meetings on one word
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      logic [10:0] word;
      logic        macro;
      write    = ($urandom_range(99) < 80);
      word     = 11'($urandom);
      write_at = {1'b0, 1'($urandom), word};
      value    = 10'($urandom);
      read     = ($urandom_range(99) < 70);
      read_at  = {2'd2, 11'($urandom)};
      macro    = write_at[0];
      if (read && write && $urandom_range(99) < 40) begin
        read_at = {2'd2, word};
      end
      // A meeting is held back while the queue of its macro is full.
      if (read && write && word_of(read_at) == word_of(write_at) && read_at[0] == macro
          && queue[macro].size() >= 2) begin
        read = 1'b0;
      end
      if (read && write && word_of(read_at) == word_of(write_at) && read_at[0] == macro) begin
        pushes++;
        if (read_at[7] == 1'b0) begin
          pushes_low_bit6++;
        end
      end
      if (write && queue[macro].size() > 0) begin
        busy_writes++;
      end
      apply(read, read_at, write, write_at, value);
      step();
    end

    // Queues empty, then every written position is read back
    idle(4);
    for (int position = 0; position < 4096; position++) begin
      if (written[position]) begin
        apply(1'b1, 13'(position), 1'b0, '0, '0);
        step();
      end
    end
    idle(4);

    $display("meetings %0d (%0d with read address bit 6 low), writes while a queue holds a write %0d",
             pushes, pushes_low_bit6, busy_writes);
    if (pushes_low_bit6 == 0 || busy_writes == 0) begin
      fail("the traffic missed a meeting with address bit 6 low or a write beside a queued one");
    end
    if (errors == 0) begin
      $display("UNIT PASS extrinsic_store");
    end else begin
      $display("UNIT FAIL extrinsic_store errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL extrinsic_store watchdog");
    $finish;
  end

endmodule
