// ---------------------------------------------------------------------------
// partition_bist_model.sv : partition BIST port model for the unit bench
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module partition_bist_model (
  input  logic       clk,
  input  logic       rst_n,
  input  int         length,
  input  logic [3:0] result_fail,
  input  logic       dead,
  input  logic       bist_start,
  output logic       bist_busy,
  output logic [3:0] bist_pass,
  output logic [3:0] bist_fail
);

  // Dock register in, engine, dock register out: busy shows three cycles
  // after the start pulse, as in the partition.
  logic start_q;
  logic running;
  int   count;
  logic busy_engine;
  logic [3:0] pass_engine;
  logic [3:0] fail_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      running     <= 1'b0;
      count       <= 0;
      busy_engine <= 1'b0;
      pass_engine <= '0;
      fail_engine <= '0;
      bist_busy   <= 1'b0;
      bist_pass   <= '0;
      bist_fail   <= '0;
    end else begin
      start_q <= bist_start;
      if (start_q && !running && !dead) begin
        running     <= 1'b1;
        busy_engine <= 1'b1;
        count       <= length;
        pass_engine <= '0;
        fail_engine <= '0;
      end else if (running) begin
        count <= count - 1;
        if (count == 0) begin
          running     <= 1'b0;
          busy_engine <= 1'b0;
          pass_engine <= ~result_fail;
          fail_engine <= result_fail;
        end
      end
      bist_busy <= busy_engine;
      bist_pass <= pass_engine;
      bist_fail <= fail_engine;
    end
  end

endmodule
