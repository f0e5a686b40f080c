// INT8 dot-product lane

module cle_dot_lane (
  input  logic               clk,
  input  logic        [63:0] feature,
  input  logic        [63:0] query,
  output logic signed [18:0] partial_sum
);

  logic signed [15:0] product [8];
  logic signed [16:0] pair_sum [4];

  // Multiply channel by channel and add neighbouring pairs
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      product[channel] = $signed(feature[8 * channel +: 8]) * $signed(query[8 * channel +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= 17'(product[2 * pair]) + 17'(product[2 * pair + 1]);
    end
  end

  // Add the pairs
  always_ff @(posedge clk) begin
    partial_sum <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
  end

endmodule
