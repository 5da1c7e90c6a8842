// ---------------------------------------------------------------------------
// sg13g2_slgcp_1.sv : two-state model of the kit clock gate cell
// ---------------------------------------------------------------------------

// The kit's cell library uses unnamed primitive instances that Verilator
// rejects, so the unit benches use this model of the cell's function.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
