// ---------------------------------------------------------------------------
// fields_tb.sv : pool testbench for field, framing and intake cases
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fields_tb;

  localparam int DESC_WORDS   = 131072;
  localparam int LLR_WORDS    = 65536;
  localparam int OUT_WORDS    = 16384;
  localparam int TB_LIMIT     = 256;
  localparam int REPORT_LIMIT = 20;
  localparam int RESET_CYCLES = 12;
  localparam int APB_TIMEOUT  = 256;

  // Reset probes: the core reset is held for at least CORE_RESET_HOLD clk
  // cycles and the APB reset for APB_RESET_HOLD pclk cycles.
  localparam int CORE_RESET_HOLD  = 48;
  localparam int APB_RESET_HOLD   = 8;
  localparam int READY_AFTER_RESET = 4;

  // STATUS probe timing, in clk cycles and reads
  localparam int STATUS_DELAY = 60;
  localparam int IDLE_READS   = 64;
  localparam int NO_HOLD      = 32'h7FFF_FFFF;
  localparam logic [31:0] ID_VALUE      = 32'h7DEC_0001;
  localparam logic [31:0] SCRATCH_VALUE = 32'hA5C3_0F1E;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_TB_COUNT   = 12'h014;
  localparam logic [11:0] REG_CB_COUNT   = 12'h018;
  localparam logic [11:0] REG_TB_CRC     = 12'h01C;
  localparam logic [11:0] REG_ITER_COUNT = 12'h020;
  localparam logic [11:0] REG_SCRATCH    = 12'h024;
  localparam logic [11:0] REG_DROPPED    = 12'h02C;

  localparam int REGISTERS = 7;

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
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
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

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  typedef enum int {
    KIND_OUTPUT,
    KIND_REGISTER,
    KIND_RESET
  } error_kind_t;

  longint cycle       = 0;
  longint idle_cycles = 0;
  int     errors      = 0;
  int     reported    = 0;
  int     kind_errors [3] = '{0, 0, 0};
  bit     drivers_on  = 1'b0;
  bit     stopped     = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Mismatches are printed up to the limit, the end-of-run findings always.
  task automatic report(input string message, input bit always_shown = 1'b0,
                        input error_kind_t kind = KIND_OUTPUT);
    errors++;
    kind_errors[kind]++;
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

  // Descriptor beats that must be taken before each LLR beat is offered
  int          llr_wait  [LLR_WORDS];

  int desc_total;
  int llr_total;
  int out_total;
  int tb_total;
  int estimated_cycles;

  int tb_tag        [TB_LIMIT];
  int tb_blocks     [TB_LIMIT];
  int tb_desc_first [TB_LIMIT];
  int tb_desc_count [TB_LIMIT];
  int tb_llr_first  [TB_LIMIT];
  int tb_llr_count  [TB_LIMIT];
  int tb_out_first  [TB_LIMIT];
  int tb_out_count  [TB_LIMIT];

  // Expected TBs that give output, in order
  int output_tb [$];

  // Expected registers at the end, in the order of register_address; -1
  // leaves one unchecked. Without registers.txt only DESC_DROPPED = 0 and
  // SCRATCH = 0 are checked.
  string       register_name  [REGISTERS] = '{"STATUS", "TB_COUNT", "CB_COUNT", "TB_CRC_FAIL", "ITER_COUNT",
                                              "SCRATCH", "DESC_DROPPED"};
  logic [11:0] register_address [REGISTERS] = '{REG_STATUS, REG_TB_COUNT, REG_CB_COUNT, REG_TB_CRC,
                                                REG_ITER_COUNT, REG_SCRATCH, REG_DROPPED};
  longint      register_expected [REGISTERS] = '{-1, -1, -1, -1, -1, 0, 0};

  // Releases 1.3 and 1.4 have no DESC_DROPPED, so +no_dropped=1 leaves its
  // read unchecked there
  int          no_dropped = 0;

  // Reset probe: kind, the LLR beat whose taking asserts it, the descriptor
  // beat held back until it ends, the first TB decoded after a core reset,
  // and optionally the LLR beat held back until it ends and the descriptor
  // beat that the source presents again after it
  string reset_kind       = "";
  int    reset_llr_beat   = -1;
  int    reset_desc_gate  = -1;
  int    resume_tb        = -1;
  int    reset_llr_gate   = -1;
  int    desc_restart     = -1;

  // Source order and STATUS probe. A descriptor-first source offers the LLR
  // beats of a TB only once the tlast beat of its descriptor is taken. The
  // STATUS probe lets status_beats beats of TB status_tb's descriptor in,
  // holds both streams for status_idle cycles and reads STATUS meanwhile.
  bit    descriptor_first = 1'b0;
  int    status_tb        = -1;
  int    status_beats     = 0;
  int    status_idle      = 0;

  task automatic load_case(input string folder);
    int    file;
    int    row [11];
    int    blocks;
    int    iterations;
    int    failures;
    int    index;
    string name;
    string value;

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
      tb_tag[tb]        = row[1];
      tb_blocks[tb]     = row[2];
      tb_desc_first[tb] = row[4];
      tb_desc_count[tb] = row[5];
      tb_llr_first[tb]  = row[6];
      tb_llr_count[tb]  = row[7];
      tb_out_first[tb]  = row[8];
      tb_out_count[tb]  = row[9];
      if (row[9] > 0) output_tb.push_back(tb);
    end
    $fclose(file);

    // Descriptor tlast goes with the beats that desc_last.txt lists, or else
    // with the beat before each header. LLR tlast goes with the beat before
    // each code-block start. Both go with the last beat of their stream.
    file = $fopen({folder, "/desc_last.txt"}, "r");
    if (file != 0) begin
      for (int i = 0; i < desc_total; i++) desc_last[i] = 1'b0;
      while ($fscanf(file, "%d", index) == 1) begin
        if (index < 0 || index >= desc_total) $fatal(1, "case %s: desc_last.txt names beat %0d", folder, index);
        desc_last[index] = 1'b1;
      end
      $fclose(file);
    end else begin
      for (int i = 0; i < desc_total; i++)
        desc_last[i] = (i == desc_total - 1) || desc_word[i + 1][63];
    end
    for (int i = 0; i < llr_total; i++)
      llr_last[i] = (i == llr_total - 1) || llr_word[i + 1][54];

    file = $fopen({folder, "/registers.txt"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%s %s", name, value) == 2) begin
        index = -1;
        foreach (register_name[n]) if (register_name[n] == name) index = n;
        if (index < 0) $fatal(1, "case %s: registers.txt names %s", folder, name);
        register_expected[index] = (value == "-") ? -1 : value.atoi();
      end
      $fclose(file);
    end

    file = $fopen({folder, "/reset.txt"}, "r");
    if (file != 0) begin
      if ($fscanf(file, "%s %d %d %d", reset_kind, reset_llr_beat, reset_desc_gate, resume_tb) != 4)
        $fatal(1, "case %s: reset.txt is not 'kind llr_beat desc_gate resume_tb [llr_gate desc_restart]'", folder);
      if (reset_kind != "core" && reset_kind != "apb") $fatal(1, "case %s: reset kind %s", folder, reset_kind);
      if ($fscanf(file, "%d %d", reset_llr_gate, desc_restart) == 2) begin
        if (reset_kind != "core" || desc_restart >= desc_total || reset_llr_gate >= llr_total)
          $fatal(1, "case %s: reset.txt gives llr_gate %0d desc_restart %0d", folder, reset_llr_gate, desc_restart);
      end else begin
        reset_llr_gate = -1;
        desc_restart   = -1;
      end
      $fclose(file);
    end

    file = $fopen({folder, "/intake.txt"}, "r");
    if (file != 0) begin
      while ($fscanf(file, "%s", name) == 1) begin
        if (name == "order") begin
          if ($fscanf(file, "%s", value) != 1 || value != "descriptor_first")
            $fatal(1, "case %s: intake.txt gives an unknown order", folder);
          descriptor_first = 1'b1;
        end else if (name == "status") begin
          if ($fscanf(file, "%d %d %d", status_tb, status_beats, status_idle) != 3
              || status_tb < 0 || status_tb >= tb_total || status_beats < 1 || status_beats > tb_desc_count[status_tb])
            $fatal(1, "case %s: intake.txt is not 'status tb beats idle'", folder);
        end else begin
          $fatal(1, "case %s: intake.txt names %s", folder, name);
        end
      end
      $fclose(file);
    end
    for (int i = 0; i < LLR_WORDS; i++) llr_wait[i] = 0;
    if (descriptor_first) begin
      for (int tb = 0; tb < tb_total; tb++)
        for (int i = tb_llr_first[tb]; i < tb_llr_first[tb] + tb_llr_count[tb]; i++)
          llr_wait[i] = tb_desc_first[tb] + tb_desc_count[tb];
    end
  endtask

  // -------------------------------------------------------------------------
  // Input drivers
  // -------------------------------------------------------------------------

  int desc_taken    = 0;
  int llr_taken     = 0;
  bit desc_gated    = 1'b0;
  bit llr_gated     = 1'b0;
  bit in_core_reset = 1'b0;
  int desc_hold     = NO_HOLD;
  int llr_hold      = NO_HOLD;

  // A source that resumes at an earlier descriptor withdraws its beat and
  // starts again from desc_restart while the core is in reset.
  always @(posedge clk) begin
    automatic bit taken = desc_tvalid && desc_tready;
    automatic int next  = desc_taken + int'(taken);
    if (taken) desc_taken <= next;
    if (in_core_reset && desc_restart >= 0) begin
      desc_taken  <= desc_restart;
      desc_tvalid <= 1'b0;
    end else if (!desc_tvalid || taken) begin
      if (drivers_on && !stopped && next < desc_total && !(desc_gated && next >= reset_desc_gate)
          && next < desc_hold && !chance(desc_state, gap_percent)) begin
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
      if (drivers_on && !stopped && next < llr_total && next < llr_hold && desc_taken >= llr_wait[next]
          && !(llr_gated && next >= reset_llr_gate) && !chance(llr_state, gap_percent)) begin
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

  // Beats are grouped into the TBs that dec_tlast closes. A closed group is
  // matched with the first expected TB, from the next one on, that it equals
  // under the mask; the expected TBs that it passes are missing, unless a
  // core reset lost them. A group that equals none is reported as extra.
  typedef enum int {
    TB_WAITING,
    TB_EXACT,
    TB_MISSING,
    TB_LOST
  } tb_result_t;

  int          out_taken     = 0;
  int          groups        = 0;
  int          next_expected = 0;
  logic [41:0] group_beats [$];
  longint      group_first_cycle;
  tb_result_t  tb_result     [TB_LIMIT];
  int          tb_group      [TB_LIMIT];
  string       tb_iterations [TB_LIMIT];
  longint      tb_end_cycle  [TB_LIMIT];
  string       extra_groups  [$];

  // Reset state seen by the monitor
  bit in_apb_reset    = 1'b0;
  bit core_reset_done = 1'b0;

  logic [41:0] held_beat;
  bit          held     = 1'b0;
  int          dump     = 0;

  function automatic string beat_text(input logic [41:0] word);
    return $sformatf("user %03h last %0d data %08h", word[41:33], word[32], word[31:0]);
  endfunction

  function automatic int beats_differing(input int tb);
    automatic int count = tb_out_count[tb];
    automatic int wrong = 0;
    for (int beat = 0; beat < group_beats.size() || beat < count; beat++) begin
      if (beat >= group_beats.size() || beat >= count) begin
        wrong++;
      end else if (((group_beats[beat] ^ out_word[tb_out_first[tb] + beat]) & out_mask[tb_out_first[tb] + beat]) !== '0) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic string group_iterations();
    string text = "";
    foreach (group_beats[beat]) begin
      if (group_beats[beat][34]) begin
        if (text != "") text = {text, ","};
        text = {text, $sformatf("%0d", group_beats[beat][39:35])};
      end
    end
    return text == "" ? "-" : text;
  endfunction

  function automatic string last_matched();
    return next_expected == 0 ? "before the first TB" : $sformatf("after TB %0d", output_tb[next_expected - 1]);
  endfunction

  // Differing beats of an output against a TB
  task automatic show_differing(input int tb);
    automatic int shown = 0;
    for (int beat = 0; beat < group_beats.size() && beat < tb_out_count[tb] && shown < 3; beat++) begin
      automatic int position = tb_out_first[tb] + beat;
      if (((group_beats[beat] ^ out_word[position]) & out_mask[position]) !== '0) begin
        $display("TB %0d beat %0d: got %s, expected %s, mask %011h", tb, beat, beat_text(group_beats[beat]),
                 beat_text(out_word[position]), out_mask[position]);
        shown++;
      end
    end
  endtask

  task automatic pass_over(input int tb);
    if (core_reset_done && tb < resume_tb) begin
      tb_result[tb] = TB_LOST;
    end else begin
      tb_result[tb] = TB_MISSING;
      report($sformatf("TB %0d gave no output that equals its expected %0d beats", tb, tb_out_count[tb]));
    end
  endtask

  task automatic close_group(input bit cut);
    automatic int found = -1;
    groups++;
    if (cut) begin
      extra_groups.push_back($sformatf("%0d beats cut by the core reset at cycle %0d, %s, iterations %s",
                                       group_beats.size(), cycle, last_matched(), group_iterations()));
      group_beats.delete();
      return;
    end
    for (int n = next_expected; n < output_tb.size() && found < 0; n++) begin
      if (beats_differing(output_tb[n]) == 0) found = n;
    end
    if (found >= 0) begin
      for (int n = next_expected; n < found; n++) pass_over(output_tb[n]);
      tb_result[output_tb[found]]     = TB_EXACT;
      tb_iterations[output_tb[found]] = group_iterations();
      tb_end_cycle[output_tb[found]]  = cycle;
      if (core_reset_done && output_tb[found] < resume_tb && group_first_cycle > 0)
        report($sformatf("TB %0d gave output after the core reset that was to lose it", output_tb[found]));
      next_expected = found + 1;
    end else begin
      automatic string against = "";
      if (next_expected < output_tb.size()) begin
        against = $sformatf(", %0d beats differ from TB %0d (%0d beats)", beats_differing(output_tb[next_expected]),
                            output_tb[next_expected], tb_out_count[output_tb[next_expected]]);
        show_differing(output_tb[next_expected]);
      end
      extra_groups.push_back($sformatf("%0d beats ending at cycle %0d, %s, iterations %s%s", group_beats.size(),
                                       cycle, last_matched(), group_iterations(), against));
      report($sformatf("output of %0d beats, %s, equals no expected TB%s", group_beats.size(), last_matched(),
                       against));
    end
    group_beats.delete();
  endtask

  always @(posedge clk) begin
    automatic logic [41:0] word = {dec_tuser, dec_tlast, dec_tdata};

    // A beat once offered stays unchanged until it is taken, except that a
    // core reset withdraws it.
    if (held && !in_core_reset && (!dec_tvalid || word !== held_beat))
      report($sformatf("output beat changed or withdrawn before it was taken: %s, then valid %0d %s",
                       beat_text(held_beat), dec_tvalid, beat_text(word)));
    held      <= dec_tvalid && !dec_tready && !in_core_reset;
    held_beat <= word;

    if (dec_tvalid && dec_tready) begin
      out_taken <= out_taken + 1;
      if (dump != 0) $fdisplay(dump, "%011h", word);
      if (group_beats.size() == 0) group_first_cycle = core_reset_done ? cycle : 0;
      group_beats.push_back(word);
      if (dec_tlast) close_group(1'b0);
    end
  end

  always @(posedge clk) begin
    if ((desc_tvalid && desc_tready) || (llr_tvalid && llr_tready) || (dec_tvalid && dec_tready))
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
  end

  task automatic report_end(input string message, input error_kind_t kind = KIND_OUTPUT);
    report(message, 1'b1, kind);
  endtask

  // -------------------------------------------------------------------------
  // APB transfers
  // -------------------------------------------------------------------------

  // An access starts with its setup phase at the next pclk edge. done is
  // low when apb_pready did not come within the timeout.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done, output bit error, output int waits);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits       = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
    value = apb_prdata;
    done  = (apb_pready === 1'b1);
    error = (apb_pslverr !== 1'b0);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit good);
    bit done;
    bit error;
    int waits;
    apb_access(1'b0, address, '0, value, done, error, waits);
    good = done && !error;
  endtask

  // -------------------------------------------------------------------------
  // Reset probes
  // -------------------------------------------------------------------------

  bit          reset_busy       = 1'b0;
  bit          reset_applied    = 1'b0;
  logic [31:0] scratch_expected = '0;

  // No port may accept a transfer while the logic behind it is in reset.
  bit core_ports_reported = 1'b0;
  bit apb_port_reported   = 1'b0;

  always @(posedge clk) begin
    if (in_core_reset && !core_ports_reported && (desc_tready || llr_tready || dec_tvalid)) begin
      core_ports_reported <= 1'b1;
      report_end($sformatf("in the core reset desc_tready %0d, llr_tready %0d, dec_tvalid %0d",
                           desc_tready, llr_tready, dec_tvalid), KIND_RESET);
    end
  end

  always @(posedge pclk) begin
    if (in_apb_reset && !apb_port_reported && apb_pready !== 1'b0) begin
      apb_port_reported <= 1'b1;
      report_end($sformatf("in the APB reset apb_pready is %b", apb_pready), KIND_RESET);
    end
  end

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          done;
    bit          error;
    int          waits;
    apb_access(1'b0, address, '0, value, done, error, waits);
    if (!done || error || value !== expected)
      report_end($sformatf("%s: done %0d pslverr %0d data %h, expected %h", what, done, error, value, expected),
                 KIND_RESET);
  endtask

  task automatic core_reset_probe();
    automatic longint asserted;
    automatic int     ready_cycle = -1;
    logic [31:0] value;
    bit          done;
    bit          error;
    int          waits;

    #1;
    rst_n         = 1'b0;
    in_core_reset = 1'b1;
    asserted      = cycle;
    $display("core reset asserted at cycle %0d, %0d descriptor and %0d LLR beats taken, %0d output beats",
             cycle, desc_taken, llr_taken, out_taken);

    // The TBs in flight are lost from here, with any output already begun.
    if (group_beats.size() > 0) close_group(1'b1);
    core_reset_done = 1'b1;

    repeat (2) @(posedge pclk);
    apb_access(1'b0, REG_ID, '0, value, done, error, waits);
    if (!done) report_end("an APB read started in the core reset did not end", KIND_RESET);
    else if (!error) report_end($sformatf("an APB read started in the core reset ended without pslverr, data %h", value),
                                KIND_RESET);
    while (cycle - asserted < CORE_RESET_HOLD) @(posedge clk);

    // Release just after a pclk edge, so that the access set up at the next
    // edge is in the first cycle after the reset.
    @(posedge pclk);
    #1;
    rst_n         = 1'b1;
    in_core_reset = 1'b0;
    desc_gated    = 1'b0;
    llr_gated     = 1'b0;
    $display("core reset released at cycle %0d", cycle);
    if (desc_restart >= 0) $display("descriptor stream presented again from beat %0d", desc_restart);
    fork
      begin
        for (int n = 1; n <= READY_AFTER_RESET && ready_cycle < 0; n++) begin
          @(posedge clk);
          if (desc_tready && llr_tready) ready_cycle = n;
        end
        if (ready_cycle < 0)
          report_end($sformatf("desc_tready and llr_tready not both high within %0d clk cycles of the core reset",
                               READY_AFTER_RESET), KIND_RESET);
      end
    join_none

    // In the first cycle after the reset the access may end either way.
    apb_access(1'b1, REG_SCRATCH, SCRATCH_VALUE, value, done, error, waits);
    if (!done) report_end("the SCRATCH write after the core reset did not end", KIND_RESET);
    scratch_expected = (done && !error) ? SCRATCH_VALUE : '0;
    $display("SCRATCH write in the first pclk cycle after the core reset: %0d wait states, pslverr %0d", waits, error);
    expect_read(REG_ID, ID_VALUE, "ID read after the core reset");
  endtask

  task automatic apb_reset_probe();
    logic [31:0] value;
    bit          done;
    bit          error;
    int          waits;

    #1;
    presetn      = 1'b0;
    in_apb_reset = 1'b1;
    $display("APB reset asserted at cycle %0d, %0d descriptor and %0d LLR beats taken, %0d output beats",
             cycle, desc_taken, llr_taken, out_taken);
    repeat (APB_RESET_HOLD) @(posedge pclk);
    #1;
    presetn      = 1'b1;
    in_apb_reset = 1'b0;
    $display("APB reset released at cycle %0d", cycle);

    // An access in the first cycle after the reset is held and then
    // completes normally.
    apb_access(1'b1, REG_SCRATCH, SCRATCH_VALUE, value, done, error, waits);
    $display("SCRATCH write in the first pclk cycle after the APB reset: %0d wait states, pslverr %0d", waits, error);
    if (!done || error)
      report_end($sformatf("the SCRATCH write after the APB reset: done %0d pslverr %0d", done, error), KIND_RESET);
    else
      scratch_expected = SCRATCH_VALUE;
    expect_read(REG_SCRATCH, scratch_expected, "SCRATCH read after the APB reset");
    expect_read(REG_ID, ID_VALUE, "ID read after the APB reset");
  endtask

  initial begin
    wait (drivers_on);
    if (reset_kind != "") begin
      reset_busy = 1'b1;
      desc_gated = (reset_desc_gate >= 0);
      llr_gated  = (reset_llr_gate >= 0);
      do @(posedge clk);
      while (!stopped && !(llr_taken >= reset_llr_beat && (reset_desc_gate < 0 || desc_taken >= reset_desc_gate)));
      if (!stopped) begin
        reset_applied = 1'b1;
        if (reset_kind == "core") core_reset_probe();
        else apb_reset_probe();
      end
      desc_gated = 1'b0;
      llr_gated  = 1'b0;
      reset_busy = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // STATUS probe
  // -------------------------------------------------------------------------

  bit status_busy    = 1'b0;
  bit status_applied = 1'b0;

  function automatic int outputs_before(input int tb);
    automatic int count = 0;
    foreach (output_tb[n]) if (output_tb[n] < tb) count++;
    return count;
  endfunction

  task automatic status_probe();
    automatic longint taken_at;
    automatic longint started;
    automatic int     reads = 0;
    automatic int     wrong = 0;
    automatic int     idle_reads = 0;
    automatic string  first_wrong = "";
    logic [31:0] value;
    bit          good;

    // Idle first. After a core reset the reset probe's accesses go first
    // instead, and the pool is empty anyway.
    if (reset_kind == "core") begin
      wait (stopped || (reset_applied && !reset_busy));
    end else begin
      while (!stopped && next_expected < outputs_before(status_tb)) @(posedge clk);
      value = '0;
      while (!stopped && value !== 32'h1 && idle_reads < IDLE_READS) begin
        apb_read(REG_STATUS, value, good);
        idle_reads++;
      end
      if (!stopped && value !== 32'h1)
        report_end($sformatf("STATUS is %h after TB %0d and before TB %0d's descriptor, expected 1", value,
                             status_tb - 1, status_tb), KIND_REGISTER);
    end
    if (stopped) return;

    // Held beats in, then reads while both streams wait
    desc_hold = tb_desc_first[status_tb] + status_beats;
    while (!stopped && desc_taken < desc_hold) @(posedge clk);
    if (stopped) return;
    taken_at       = cycle;
    status_applied = 1'b1;
    $display("STATUS probe: TB %0d's descriptor taken up to beat %0d at cycle %0d, %0d LLR beats taken", status_tb,
             status_beats - 1, taken_at, llr_taken);
    while (cycle < taken_at + STATUS_DELAY) @(posedge clk);
    do begin
      started = cycle;
      apb_read(REG_STATUS, value, good);
      reads++;
      $display("STATUS probe: read %0d to %0d cycles after the descriptor beats gives %h%s", started - taken_at,
               cycle - taken_at, value, good ? "" : " with pslverr or no pready");
      if (!good || value !== 32'h0) begin
        if (wrong == 0)
          first_wrong = $sformatf("the first, %0d to %0d cycles after, gives %h", started - taken_at,
                                  cycle - taken_at, value);
        wrong++;
      end
    end while (cycle + (cycle - started) < taken_at + status_idle);
    if (wrong > 0)
      report_end($sformatf("%0d of %0d STATUS reads are not 0 while the intake holds TB %0d's descriptor up to beat %0d, %s",
                           wrong, reads, status_tb, status_beats - 1, first_wrong), KIND_REGISTER);
    while (cycle < taken_at + status_idle) @(posedge clk);
    desc_hold = NO_HOLD;
    llr_hold  = NO_HOLD;
    $display("STATUS probe: %0d reads, streams released at cycle %0d", reads, cycle);
  endtask

  initial begin
    wait (drivers_on);
    if (status_tb >= 0) begin
      status_busy = 1'b1;
      status_probe();
      desc_hold   = NO_HOLD;
      llr_hold    = NO_HOLD;
      status_busy = 1'b0;
    end
  end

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
    $display("tb   tag  blocks  beats  result     iterations            last_beat_cycle");
    for (int tb = 0; tb < tb_total; tb++) begin
      automatic string result;
      automatic string seen  = "-";
      automatic string ended = "-";
      case (tb_result[tb])
        TB_EXACT:   result = "exact";
        TB_MISSING: result = "missing";
        TB_LOST:    result = "lost";
        default:    result = tb_out_count[tb] == 0 ? "none" : "missing";
      endcase
      if (tb_result[tb] == TB_EXACT) begin
        seen  = tb_iterations[tb];
        ended = $sformatf("%0d", tb_end_cycle[tb]);
      end
      $display("%-4d %-4d %-7d %-6d %-10s %-21s %s", tb, tb_tag[tb], tb_blocks[tb], tb_out_count[tb], result,
               $sformatf("%s/%s", seen, expected_iterations(tb)), ended);
    end
    foreach (extra_groups[n]) $display("extra output: %s", extra_groups[n]);
    if (group_beats.size() > 0)
      $display("extra output: %0d beats without dec_tlast at the end, %s", group_beats.size(), last_matched());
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
    automatic logic [31:0] value;
    automatic logic [31:0] registers [REGISTERS];
    automatic bit          read_good [REGISTERS];

    if (!$value$plusargs("case=%s", folder)) $fatal(1, "no +case=FOLDER given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("quiet=%d", quiet));
    void'($value$plusargs("stall=%d", stall_limit));
    void'($value$plusargs("no_dropped=%d", no_dropped));
    if ($value$plusargs("dump=%s", dump_file)) dump = $fopen(dump_file, "w");
    desc_state  = 32'h1234_5678 ^ seed;
    llr_state   = 32'h9ABC_DEF1 ^ (seed * 3);
    ready_state = 32'h0F1E_2D3C ^ (seed * 7);
    for (int n = 0; n < TB_LIMIT; n++) begin
      tb_result[n]     = TB_WAITING;
      tb_iterations[n] = "";
      tb_end_cycle[n]  = 0;
    end

    load_case(folder);
    if (status_tb >= 0) begin
      desc_hold = tb_desc_first[status_tb];
      llr_hold  = tb_llr_first[status_tb];
    end
    cycle_limit = 4 * longint'(estimated_cycles) + 1000000;
    void'($value$plusargs("limit=%d", cycle_limit));
    $display("case %s: %0d TBs, %0d descriptor beats, %0d LLR beats, %0d output beats, gap %0d%%, ready %0d%%, seed %0d",
             folder, tb_total, desc_total, llr_total, out_total, gap_percent, ready_percent, seed);
    if (descriptor_first) $display("descriptor-first source: each TB's LLR beats wait for its descriptor's tlast beat");

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    drivers_on = 1'b1;

    // The run ends once every input beat is taken and every expected TB is
    // matched or passed over, or as many beats as expected have come, and
    // then stays open for the quiet period to catch extra output. A pool
    // that moves no beat for the stall limit has hung.
    while (ending == "") begin
      @(posedge clk);
      if (desc_taken >= desc_total && llr_taken >= llr_total && !reset_busy && !status_busy
          && (next_expected >= output_tb.size() || out_taken >= out_total))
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
    wait (!reset_busy && !status_busy);

    if (ending == "stall")
      report_end($sformatf("hang: no beat moved for %0d cycles, %0d of %0d descriptor beats, %0d of %0d LLR beats and %0d of %0d output beats taken",
                       stall_limit, desc_taken, desc_total, llr_taken, llr_total, out_taken, out_total));
    if (ending == "limit")
      report_end($sformatf("watchdog at cycle %0d, %0d of %0d output beats taken", cycle, out_taken, out_total));
    if (reset_kind != "" && !reset_applied)
      report_end("the reset probe was never applied", KIND_RESET);
    if (status_tb >= 0 && !status_applied)
      report_end("the STATUS probe was never applied", KIND_REGISTER);

    // Expected TBs not yet seen
    for (int n = next_expected; n < output_tb.size(); n++) pass_over(output_tb[n]);
    next_expected = output_tb.size();
    if (group_beats.size() > 0)
      report_end($sformatf("%0d output beats without dec_tlast at the end", group_beats.size()));

    // Registers, and the pool's idle flag after the quiet period
    register_expected[5] = scratch_expected;
    for (int n = 0; n < REGISTERS; n++) begin
      apb_read(register_address[n], value, good);
      registers[n] = value;
      read_good[n] = good;
    end
    $display("registers: STATUS %h TB_COUNT %0d CB_COUNT %0d TB_CRC_FAIL %0d ITER_COUNT %0d SCRATCH %h DESC_DROPPED %0d%s",
             registers[0], registers[1], registers[2], registers[3], registers[4], registers[5], registers[6],
             read_good[6] ? "" : " (read failed)");
    for (int n = 0; n < REGISTERS; n++) begin
      if (no_dropped && n == 6) continue;
      if (!read_good[n]) begin
        report_end($sformatf("the APB read of %s ended with pslverr or no pready", register_name[n]), KIND_REGISTER);
      end else if (register_expected[n] >= 0 && registers[n] !== 32'(register_expected[n])) begin
        report_end($sformatf("%s is %0d, expected %0d", register_name[n], registers[n], register_expected[n]),
                   KIND_REGISTER);
      end
    end
    if (read_good[0] && registers[0][0] !== 1'b1) report_end("the pool is not idle at the end of the run", KIND_REGISTER);

    print_summary();
    if (reported > REPORT_LIMIT) $display("(%0d further errors not shown)", reported - REPORT_LIMIT);
    $display("ended by %s at cycle %0d", ending, cycle);
    $display("errors: output %0d, registers %0d, reset %0d", kind_errors[KIND_OUTPUT], kind_errors[KIND_REGISTER],
             kind_errors[KIND_RESET]);
    if (errors == 0) begin
      $display("BENCH PASS case %s", folder);
    end else begin
      $display("BENCH FAIL case %s (%0d errors)", folder, errors);
    end
    if (dump != 0) $fclose(dump);
    $finish;
  end

endmodule
