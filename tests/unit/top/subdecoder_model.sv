// ---------------------------------------------------------------------------
// subdecoder_model.sv : bench stand-in answering like one sub-decoder
// ---------------------------------------------------------------------------

module tdec_subdecoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  input  logic        blk_cmd_valid,
  output logic        blk_cmd_ready,
  input  logic [12:0] blk_cmd_k,
  input  logic [5:0]  blk_cmd_filler,
  input  logic [4:0]  blk_cmd_iter,
  input  logic        blk_cmd_crc24a,
  input  logic [9:0]  blk_cmd_seq,

  input  logic        llr_valid,
  input  logic [53:0] llr_data,
  input  logic        llr_last,

  output logic        iter_req_valid,
  output logic [9:0]  iter_req_seq,
  input  logic        iter_grant_valid,
  input  logic        iter_grant_ok,

  output logic        blk_done_valid,
  input  logic        blk_done_ready,
  output logic [9:0]  blk_done_seq,
  output logic [4:0]  blk_done_iter,
  output logic        blk_done_crc_ok,

  output logic        hd_valid,
  input  logic        hd_ready,
  output logic [63:0] hd_data,
  output logic        hd_last,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic [3:0]  bist_pass,
  output logic [3:0]  bist_fail
);

  localparam int K_MAX = 6144;

  assign scan_out  = '0;
  assign bist_pass = '0;
  assign bist_fail = '0;

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  // Decoding is replaced by a schedule in the parity fields of a block's
  // first LLR beat: the iteration at which it passes (0 for never), the
  // cycles per iteration, and a start at the next 1024-cycle boundary.
  // Hard decisions are the signs of the systematic LLRs.

  typedef enum int {BANK_FREE, BANK_LOADING, BANK_LOADED, BANK_DECODING} bank_state_t;

  bank_state_t bank_state     [2];
  int          bank_k         [2];
  int          bank_budget    [2];
  bit          bank_crc24a    [2];
  logic [9:0]  bank_seq       [2];
  int          bank_beats     [2];
  int          bank_order     [2];
  int          bank_pass_iter [2];
  int          bank_cycles    [2];
  bit          bank_align     [2];
  bit          bank_hd        [2][K_MAX];

  typedef enum int {ENGINE_IDLE, ENGINE_ALIGN, ENGINE_RUN, ENGINE_REQUEST,
                    ENGINE_DONE, ENGINE_DRAIN} engine_state_t;

  engine_state_t engine_state;
  int            engine_bank;
  int            engine_iter;
  int            engine_allowance;
  int            engine_timer;
  int            engine_word;
  int            engine_take;
  int            engine_release;

  int  load_bank;
  int  load_count;
  int  cycle;
  int  errors;

  // -------------------------------------------------------------------------
  // CRC over hard decisions
  // -------------------------------------------------------------------------

  function automatic bit block_crc_ok(int b);
    logic [23:0] poly;
    logic [23:0] state;
    bit          feedback;
    poly  = bank_crc24a[b] ? 24'h864CFB : 24'h800063;
    state = '0;
    for (int p = 0; p < bank_k[b]; p++) begin
      feedback = state[23] ^ bank_hd[b][p];
      state    = {state[22:0], 1'b0} ^ (feedback ? poly : 24'd0);
    end
    return state == '0;
  endfunction

  // -------------------------------------------------------------------------
  // Load
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= BANK_FREE;
      end
      blk_cmd_ready <= 1'b0;
      load_bank     <= -1;
      load_count    <= 0;
      cycle         <= 0;
      errors        <= 0;
    end else begin
      cycle <= cycle + 1;

      if (blk_cmd_valid) begin
        int b;
        b = (bank_state[0] == BANK_FREE) ? 0 : 1;
        if (!blk_cmd_ready || bank_state[b] != BANK_FREE || load_bank != -1) begin
          $error("subdecoder model %m: block command without a free bank");
          errors <= errors + 1;
        end
        bank_state[b]  <= BANK_LOADING;
        bank_k[b]      <= int'(blk_cmd_k);
        bank_budget[b] <= int'(blk_cmd_iter);
        bank_crc24a[b] <= blk_cmd_crc24a;
        bank_seq[b]    <= blk_cmd_seq;
        bank_beats[b]  <= 0;
        bank_order[b]  <= load_count;
        load_count     <= load_count + 1;
        load_bank      <= b;
      end

      if (llr_valid) begin
        int b;
        int n;
        b = load_bank;
        if (b < 0) begin
          $error("subdecoder model %m: LLR beat without a block command");
          errors <= errors + 1;
        end else begin
          n = bank_beats[b];
          for (int t = 0; t < 3; t++) begin
            if (3 * n + t < bank_k[b]) begin
              bank_hd[b][3 * n + t] <= llr_data[18 * t + 5];
            end
          end
          if (n == 0) begin
            bank_pass_iter[b] <= int'(llr_data[11:6]);
            bank_cycles[b]    <= int'({llr_data[35:30], llr_data[29:24], llr_data[17:12]});
            bank_align[b]     <= llr_data[42];
          end
          bank_beats[b] <= n + 1;
          if (llr_last) begin
            if (n + 1 != (bank_k[b] + 4 + 2) / 3) begin
              $error("subdecoder model %m: block of K=%0d ended after %0d beats", bank_k[b], n + 1);
              errors <= errors + 1;
            end
            bank_state[b] <= BANK_LOADED;
            load_bank     <= -1;
          end
        end
      end

      if (engine_release >= 0) begin
        bank_state[engine_release] <= BANK_FREE;
      end
      if (engine_take >= 0) begin
        bank_state[engine_take] <= BANK_DECODING;
      end

      blk_cmd_ready <= (load_bank == -1) && !blk_cmd_valid
                       && (bank_state[0] == BANK_FREE || bank_state[1] == BANK_FREE);
    end
  end

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------

  always_comb begin
    engine_take = -1;
    if (engine_state == ENGINE_IDLE) begin
      for (int b = 0; b < 2; b++) begin
        if (bank_state[b] == BANK_LOADED
            && (engine_take < 0 || bank_order[b] < bank_order[engine_take])) begin
          engine_take = b;
        end
      end
    end
  end

  always_comb begin
    engine_release = -1;
    if (engine_state == ENGINE_DRAIN && hd_valid && hd_ready && hd_last) begin
      engine_release = engine_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state    <= ENGINE_IDLE;
      engine_bank     <= 0;
      iter_req_valid  <= 1'b0;
      iter_req_seq    <= '0;
      blk_done_valid  <= 1'b0;
      blk_done_seq    <= '0;
      blk_done_iter   <= '0;
      blk_done_crc_ok <= 1'b0;
      hd_valid        <= 1'b0;
      hd_data         <= '0;
      hd_last         <= 1'b0;
      bist_busy       <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_take >= 0) begin
            engine_bank      <= engine_take;
            engine_iter      <= 1;
            engine_allowance <= bank_budget[engine_take];
            engine_timer     <= bank_cycles[engine_take];
            engine_state     <= bank_align[engine_take] ? ENGINE_ALIGN : ENGINE_RUN;
          end
        end

        ENGINE_ALIGN: begin
          if (cycle % 1024 == 0) begin
            engine_state <= ENGINE_RUN;
          end
        end

        ENGINE_RUN: begin
          if (engine_timer > 1) begin
            engine_timer <= engine_timer - 1;
          end else if (bank_pass_iter[engine_bank] != 0
                       && engine_iter >= bank_pass_iter[engine_bank]) begin
            engine_state <= ENGINE_DONE;
          end else if (engine_iter >= engine_allowance) begin
            iter_req_valid <= 1'b1;
            iter_req_seq   <= bank_seq[engine_bank];
            engine_state   <= ENGINE_REQUEST;
          end else begin
            engine_iter  <= engine_iter + 1;
            engine_timer <= bank_cycles[engine_bank];
          end
        end

        ENGINE_REQUEST: begin
          if (iter_grant_valid) begin
            iter_req_valid <= 1'b0;
            if (iter_grant_ok) begin
              if (engine_allowance >= 16) begin
                $error("subdecoder model %m: iteration granted beyond 16");
              end
              engine_allowance <= engine_allowance + 1;
              engine_iter      <= engine_iter + 1;
              engine_timer     <= bank_cycles[engine_bank];
              engine_state     <= ENGINE_RUN;
            end else begin
              engine_state <= ENGINE_DONE;
            end
          end
        end

        ENGINE_DONE: begin
          if (!blk_done_valid) begin
            blk_done_valid  <= 1'b1;
            blk_done_seq    <= bank_seq[engine_bank];
            blk_done_iter   <= 5'(engine_iter);
            blk_done_crc_ok <= block_crc_ok(engine_bank);
          end else if (blk_done_ready) begin
            blk_done_valid <= 1'b0;
            engine_word    <= 0;
            engine_state   <= ENGINE_DRAIN;
          end
        end

        ENGINE_DRAIN: begin
          if (!hd_valid || hd_ready) begin
            if (hd_valid && hd_last) begin
              hd_valid     <= 1'b0;
              hd_last      <= 1'b0;
              engine_state <= ENGINE_IDLE;
            end else if ($urandom_range(0, 7) != 0) begin
              for (int j = 0; j < 64; j++) begin
                hd_data[j] <= (64 * engine_word + j < bank_k[engine_bank])
                              ? bank_hd[engine_bank][64 * engine_word + j] : 1'b0;
              end
              hd_valid    <= 1'b1;
              hd_last     <= (engine_word == (bank_k[engine_bank] + 63) / 64 - 1);
              engine_word <= engine_word + 1;
            end else begin
              hd_valid <= 1'b0;
            end
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

endmodule
