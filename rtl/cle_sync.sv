// Two-flop synchronizer

module cle_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_last <= stage_first;
  end

  assign q = stage_last;

endmodule
