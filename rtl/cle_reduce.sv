// Cross-slice reduction

module cle_reduce (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_on,
  input  logic             scan_en,
  input  logic [7:0]       ps_valid,
  input  logic [7:0][94:0] ps_data,
  output logic             dot_valid,
  output logic [4:0][18:0] dot
);

  localparam int SLICES = 8;
  localparam int LANES = 5;
  localparam int PAIRS = SLICES / 2;
  localparam int QUADS = SLICES / 4;

  logic [SLICES-1:0]             return_valid;
  logic [SLICES-1:0][94:0]       return_data;
  logic [PAIRS-1:0]              pair_valid;
  logic [PAIRS-1:0][LANES*20-1:0] pair_data;
  logic [QUADS-1:0]              quad_valid;
  logic [QUADS-1:0][LANES*21-1:0] quad_data;
  logic [QUADS-1:0]              arrive_valid;
  logic [QUADS-1:0][LANES*21-1:0] arrive_data;
  logic                          dot_clk;

  // Capture each slice's partial sums in the strip above it
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic        gated_clk;
    logic [94:0] returned;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[slice] <= 1'b0;
      end else begin
        return_valid[slice] <= ps_valid[slice];
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(ps_valid[slice] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      returned <= ps_data[slice];
    end

    assign return_data[slice] = returned;
  end

  // Add neighbouring slices, between the two
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic                   gated_clk;
    logic [LANES*20-1:0]    sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
      end else begin
        pair_valid[pair] <= return_valid[2 * pair] & return_valid[2 * pair + 1];
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable((return_valid[2 * pair] & return_valid[2 * pair + 1]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic signed [18:0] west;
      logic signed [18:0] east;
      logic signed [19:0] total;

      assign west = return_data[2 * pair][19 * lane +: 19];
      assign east = return_data[2 * pair + 1][19 * lane +: 19];
      assign total = west + east;

      always_ff @(posedge gated_clk) begin
        sum[20 * lane +: 20] <= total;
      end
    end

    assign pair_data[pair] = sum;
  end

  // Add neighbouring pairs
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    logic                   gated_clk;
    logic [LANES*21-1:0]    sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quad_valid[quad] <= 1'b0;
      end else begin
        quad_valid[quad] <= pair_valid[2 * quad] & pair_valid[2 * quad + 1];
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable((pair_valid[2 * quad] & pair_valid[2 * quad + 1]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic signed [19:0] west;
      logic signed [19:0] east;
      logic signed [20:0] total;

      assign west = pair_data[2 * quad][20 * lane +: 20];
      assign east = pair_data[2 * quad + 1][20 * lane +: 20];
      assign total = west + east;

      always_ff @(posedge gated_clk) begin
        sum[21 * lane +: 21] <= total;
      end
    end

    assign quad_data[quad] = sum;
  end

  // Bring each half's sums to the centre. The trip of about 350 um takes this whole cycle,
  // so the last addition is made from registers at the centre.
  for (genvar quad = 0; quad < QUADS; quad++) begin : g_arrive
    logic                gated_clk;
    logic [LANES*21-1:0] arrived;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid[quad] <= 1'b0;
      end else begin
        arrive_valid[quad] <= quad_valid[quad];
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(quad_valid[quad] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      arrived <= quad_data[quad];
    end

    assign arrive_data[quad] = arrived;
  end

  // Add the halves and scale by 1/8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= arrive_valid[0] & arrive_valid[1];
    end
  end

  cle_clock_gate u_dot_gate (
    .clk(clk),
    .enable((arrive_valid[0] & arrive_valid[1]) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(dot_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    logic signed [20:0] west;
    logic signed [20:0] east;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [21:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign west = arrive_data[0][21 * lane +: 21];
    assign east = arrive_data[1][21 * lane +: 21];
    assign total = west + east;

    always_ff @(posedge dot_clk) begin
      dot[lane] <= total[21:3];
    end
  end

  // Every slice must return its partial sums in the same cycle
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (ps_valid == 8'h00 || ps_valid == 8'hFF)
        else $error("slices out of lockstep: ps_valid %b", ps_valid);
    end
  end

endmodule
