// Lane buffer

module cle_lane_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_part,
  input  logic [7:0]   write_inside,
  input  logic [511:0] window,
  input  logic         lane_start,
  input  logic         lane_final,
  input  logic [23:0]  lane_slot,
  output logic [319:0] operand
);

  // Checks act once the reset has been held for eight edges, because the
  // registers and the reset pipeline feeding rst_n start from any state.
  // These registers feed only the assertions, so synthesis leaves them out.
  logic checks_armed = 1'b0;
  wire checks_on = checks_armed && rst_n === 1'b1;

  logic [3:0] reset_edges = 4'd0;
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= 4'd0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int LANES = 5;
  localparam int SLOTS = 24;

  logic [63:0]      slot_data [SLOTS];
  logic [SLOTS-1:0] slot_inside;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] lane_taken [LANES];
  logic [SLOTS-1:0] occupied;

  // Store each window in its part of eight slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign written[slot] = write_valid & write_part[slot / 8];

    always_ff @(posedge clk) begin
      if (written[slot]) begin
        slot_inside[slot] <= write_inside[slot % 8];
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        gated_clk;
      logic [31:0] stored;

      cle_clock_gate u_gate (
        .clk(clk),
        .enable(written[slot] | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= window[64 * (slot % 8) + 32 * half +: 32];
      end

      assign slot_data[slot][32 * half +: 32] = stored;
    end
  end

  // Load lane m's operand from the m-th slot after lane 0's
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             live;
    logic [SLOTS-1:0] select;
    logic [63:0]      pixel;

    // Select no slot for a pixel outside its level, nor for lanes 1 to 4 in the final lane cycle of a query.
    // Banks that hold no pixel of a window are not enabled and return unknown data.
    if (lane == 0) begin : g_first
      assign live = 1'b1;
    end else begin : g_other
      assign live = ~lane_final;
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        select[slot] = lane_slot[(slot + SLOTS - lane) % SLOTS] & live & slot_inside[slot];
      end
    end

    always_comb begin
      pixel = 64'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pixel = pixel | (slot_data[slot] & {64{select[slot]}});
      end
    end

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        lane_taken[lane][slot] = lane_start & lane_slot[(slot + SLOTS - lane) % SLOTS] & live;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        gated_clk;
      logic [31:0] stored;

      cle_clock_gate u_gate (
        .clk(clk),
        .enable(lane_start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= pixel[32 * half +: 32];
      end

      assign operand[64 * lane + 32 * half +: 32] = stored;
    end
  end

  // Track the slots that hold a pixel not yet taken
  always_comb begin
    taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken = taken | lane_taken[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= written | (occupied & ~taken);
    end
  end

  // A slot may be rewritten at the edge that takes its pixel, never before
  assert property (@(posedge clk) !(checks_on) || (written & occupied & ~taken) == '0)
    else $error("window written over slots %h not yet taken", written & occupied & ~taken);

  assert property (@(posedge clk) !(checks_on) || (taken & ~occupied) == '0)
    else $error("lanes took slots %h before their window arrived", taken & ~occupied);

endmodule
