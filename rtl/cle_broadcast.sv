// Slice broadcast

module cle_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sync_rst_n,
  input  logic             command_valid,
  input  logic             command_entry,
  input  logic [63:0]      command_origin,
  input  logic             issue_hold,
  output logic [7:0]       slice_rst_n,
  output logic [7:0]       bc_valid,
  output logic [7:0]       bc_entry,
  output logic [7:0][63:0] bc_origin,
  output logic [7:0]       bc_hold,
  output logic             slice_command,
  output logic             slice_hold
);

  localparam int SLICES = 8;
  localparam int HALVES = 2;

  logic [HALVES-1:0]       half_rst_n;
  logic [HALVES-1:0]       half_valid;
  logic [HALVES-1:0]       half_entry;
  logic [HALVES-1:0][63:0] half_origin;
  logic [HALVES-1:0]       half_hold;
  logic [1:0]              mirror_valid;
  logic [1:0]              mirror_hold;

  // First stage, one copy for each half of the row
  for (genvar half = 0; half < HALVES; half++) begin : g_half
    logic gated_clk;

    always_ff @(posedge clk) begin
      half_rst_n[half] <= sync_rst_n;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid[half] <= 1'b0;
        half_hold[half] <= 1'b0;
      end else begin
        half_valid[half] <= command_valid;
        half_hold[half] <= issue_hold;
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(command_valid | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic        entry;
    logic [63:0] origin;

    always_ff @(posedge gated_clk) begin
      entry <= command_entry;
      origin <= command_origin;
    end

    assign half_entry[half] = entry;
    assign half_origin[half] = origin;
  end

  // Second stage, one copy at each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int HALF = slice / (SLICES / HALVES);

    logic gated_clk;

    always_ff @(posedge clk) begin
      slice_rst_n[slice] <= half_rst_n[HALF];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_valid[slice] <= 1'b0;
        bc_hold[slice] <= 1'b0;
      end else begin
        bc_valid[slice] <= half_valid[HALF];
        bc_hold[slice] <= half_hold[HALF];
      end
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(half_valid[HALF] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic        entry;
    logic [63:0] origin;

    always_ff @(posedge gated_clk) begin
      entry <= half_entry[HALF];
      origin <= half_origin[HALF];
    end

    assign bc_entry[slice] = entry;
    assign bc_origin[slice] = origin;
  end

  // Copy of what the slices' boundary registers hold, for the issue mirror
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_valid <= 2'b00;
      mirror_hold <= 2'b00;
      slice_command <= 1'b0;
      slice_hold <= 1'b0;
    end else begin
      mirror_valid <= {mirror_valid[0], command_valid};
      mirror_hold <= {mirror_hold[0], issue_hold};
      slice_command <= mirror_valid[1];
      slice_hold <= mirror_hold[1];
    end
  end

endmodule
