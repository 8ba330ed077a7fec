// Clock gate cell model

// Only the 32-lane bench reads this file. The kit's own model of the cell
// drives its latch through timing-check wires that Verilator leaves open.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = ENA || SE;

  assign GCLK = CLK && enabled;

endmodule
