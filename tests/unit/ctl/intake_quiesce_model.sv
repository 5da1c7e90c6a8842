// ---------------------------------------------------------------------------
// intake_quiesce_model.sv : stream intake side of the quiesce handshake
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module intake_quiesce_model (
  input  logic clk,
  input  logic rst_n,
  input  logic part_received,
  input  logic quiesce_request,
  output logic quiesce_ack,
  output logic intake_idle,
  output logic tready
);

  // Ready drops on the request; the acknowledge follows once ready has
  // been low for a whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready      <= 1'b0;
      quiesce_ack <= 1'b0;
    end else begin
      tready      <= !quiesce_request;
      quiesce_ack <= quiesce_request && !tready;
    end
  end

  assign intake_idle = !part_received;

endmodule
