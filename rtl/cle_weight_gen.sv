// Weight generation

module cle_weight_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        header_valid,
  input  logic        header_entry,
  input  logic [63:0] header,
  output logic        command_valid,
  output logic        command_entry,
  output logic [63:0] command_origin,
  output logic [31:0] command_weights
);

  localparam int LEVELS = 4;

  logic               target_valid;
  logic               target_entry;
  logic signed [21:0] target_x;
  logic signed [21:0] target_y;
  logic               target_clk;
  logic               command_clk;
  logic [63:0]        origin;
  logic [31:0]        weights;

  // Origin ix - 3 limited to the range -8 to 64, compared on ix so that the subtraction
  // needs only the low eight bits
  function automatic logic [7:0] clamp_origin(input logic signed [17:0] integer_part);
    if (integer_part < -18'sd5) begin
      return 8'hF8;
    end
    if (integer_part > 18'sd67) begin
      return 8'h40;
    end
    return integer_part[7:0] - 8'd3;
  endfunction

  // Level 0 targets in 1/16 pixel. The low four bits are the flow's own.
  cle_clock_gate u_target_gate (
    .clk(clk),
    .enable(header_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_entry <= header_entry;
    target_x <= {18'({2'b00, header[15:0]} + {{6{header[47]}}, header[47:36]}), header[35:32]};
    target_y <= {18'({2'b00, header[31:16]} + {{6{header[63]}}, header[63:52]}), header[51:48]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= header_valid;
    end
  end

  // Origins and weights of each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic signed [21:0] scaled_x;
    logic signed [21:0] scaled_y;

    assign scaled_x = target_x >>> level;
    assign scaled_y = target_y >>> level;
    assign origin[16 * level +: 8] = clamp_origin(scaled_x[21:4]);
    assign origin[16 * level + 8 +: 8] = clamp_origin(scaled_y[21:4]);
    assign weights[8 * level +: 4] = scaled_x[3:0];
    assign weights[8 * level + 4 +: 4] = scaled_y[3:0];
  end

  cle_clock_gate u_command_gate (
    .clk(clk),
    .enable(target_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_entry <= target_entry;
    command_origin <= origin;
    command_weights <= weights;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= target_valid;
    end
  end

endmodule
