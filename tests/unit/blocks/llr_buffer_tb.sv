// ---------------------------------------------------------------------------
// llr_buffer_tb.sv : LLR bank contents through both macro ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module llr_buffer_tb;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic             load_start = 1'b0;
  logic             load_bank = 1'b0;
  logic [12:0]      load_length = '0;
  logic [5:0]       load_filler = '0;
  logic             beat_valid = 1'b0;
  logic [53:0]      beat_data = '0;
  logic             read_valid = 1'b0;
  logic             read_bank = 1'b0;
  logic [10:0]      read_word = '0;
  logic [53:0]      read_data;
  logic [11:0][5:0] tail_llr;
  logic             bist_en = 1'b0;
  logic             bist_men = 1'b0;
  logic             bist_ren = 1'b0;
  logic [10:0]      bist_addr = '0;
  logic [63:0]      bank0_rdata;
  logic [63:0]      bank1_rdata;

  llr_buffer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_start  (load_start),
    .load_bank   (load_bank),
    .load_length (load_length),
    .load_filler (load_filler),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_word   (read_word),
    .read_data   (read_data),
    .tail_llr    (tail_llr),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (1'b0),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (64'd0),
    .bist_bm     (64'd0),
    .bank0_rdata (bank0_rdata),
    .bank1_rdata (bank1_rdata)
  );

  // -------------------------------------------------------------------------
  // Blocks
  // -------------------------------------------------------------------------

  // Word n of a bank holds beat n of its block, with the systematic LLR of
  // each filler position written as +31. The BIST port reads the same
  // address as the decoder does, so a fault that it reports can be placed.
  int         errors = 0;
  int         words [2];
  logic [53:0] expected [2][2048];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t CHECK FAIL: %s", $time, message);
    end
  endfunction

  task automatic load(logic bank, int size, int filler);
    int beats;
    @(posedge clk);
    #1;
    load_start  = 1'b1;
    load_bank   = bank;
    load_length = 13'(size);
    load_filler = 6'(filler);
    @(posedge clk);
    #1;
    load_start = 1'b0;
    beats      = (size + 4 + 2) / 3;
    words[bank] = (size + 2) / 3;
    for (int beat = 0; beat < beats; beat++) begin
      logic [53:0] data;
      data = {$urandom, $urandom};
      while ($urandom_range(99) < 20) begin
        @(posedge clk);
        #1;
      end
      beat_valid = 1'b1;
      beat_data  = data;
      if (beat < words[bank]) begin
        for (int triple = 0; triple < 3; triple++) begin
          if (3 * beat + triple < filler) begin
            data[18 * triple +: 6] = 6'd31;
          end
        end
        expected[bank][beat] = data;
      end
      @(posedge clk);
      #1;
      beat_valid = 1'b0;
    end
  endtask

  // Functional reads of every word, data in the cycle after the next edge
  task automatic read_back(logic bank);
    for (int word = 0; word < words[bank] + 1; word++) begin
      read_valid = (word < words[bank]);
      read_bank  = bank;
      read_word  = 11'(word);
      @(posedge clk);
      #1;
      if (word >= 1 && read_data !== expected[bank][word - 1]) begin
        fail($sformatf("bank %0d word %0d read %h, loaded %h", bank, word - 1, read_data, expected[bank][word - 1]));
      end
    end
    read_valid = 1'b0;
  endtask

  // BIST port reads of every address, with idle cycles around the change
  // of BIST_EN that the macro needs
  task automatic bist_read_back(logic bank);
    repeat (2) @(posedge clk);
    #1;
    bist_en = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    for (int address = 0; address < words[bank] + 1; address++) begin
      logic [63:0] data;
      bist_men  = (address < words[bank]);
      bist_ren  = (address < words[bank]);
      bist_addr = 11'(address);
      @(posedge clk);
      #1;
      data = bank ? bank1_rdata : bank0_rdata;
      if (address >= 1 && data !== {10'd0, expected[bank][address - 1]}) begin
        fail($sformatf("bank %0d address %0d holds %h through the BIST port, word %0d loaded %h",
                       bank, address - 1, data, address - 1, expected[bank][address - 1]));
      end
    end
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    bist_en = 1'b0;
    repeat (2) @(posedge clk);
    #1;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    load(1'b0, 6144, 0);
    load(1'b1, 6144, 0);
    read_back(1'b0);
    read_back(1'b1);
    bist_read_back(1'b0);
    bist_read_back(1'b1);

    load(1'b1, 1056, 27);
    load(1'b0, 40, 5);
    read_back(1'b1);
    read_back(1'b0);
    bist_read_back(1'b1);
    bist_read_back(1'b0);

    if (errors == 0) begin
      $display("UNIT PASS llr_buffer");
    end else begin
      $display("UNIT FAIL llr_buffer errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL llr_buffer watchdog");
    $finish;
  end

endmodule
