// The kit's clock gate as a wire, for the proof of the fill unit alone.
// Only data registers sit behind the unit's gates, and no property reads them.

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
