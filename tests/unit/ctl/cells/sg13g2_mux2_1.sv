// ---------------------------------------------------------------------------
// sg13g2_mux2_1.sv : two-state model of the kit multiplexer cell
// ---------------------------------------------------------------------------

// The kit's cell library uses unnamed primitive instances that Verilator
// rejects, so the unit benches use this model of the cell's function.
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
