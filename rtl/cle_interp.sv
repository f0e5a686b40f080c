// Bilinear interpolator

module cle_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_on,
  input  logic             scan_en,
  input  logic             command_valid,
  input  logic             command_entry,
  input  logic [31:0]      command_weights,
  input  logic             dot_valid,
  input  logic [4:0][18:0] dot,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last
);

  localparam int LANES = 5;
  localparam int SLOTS = 32;
  localparam int HISTORY = 3;
  localparam int QUERY_BEATS = 49;
  localparam logic [7:0] LAST_PIXEL = 8'd255;

  // Slots by which the stream of one query moves the buffer, 196 mod 32
  localparam logic [4:0] QUERY_SHIFT = 5'd4;

  logic [31:0]        weight_entry [2];
  logic [7:0]         position;
  logic               query_entry;
  logic [4:0]         query_base;
  logic [31:0]        query_weights;
  logic signed [18:0] carried [2];
  logic               carry_clk;

  logic               row_valid;
  logic               row_clk;
  logic signed [22:0] row_blend [LANES];
  logic [LANES-1:0]   row_from_history;
  logic [LANES-1:0]   row_produces;
  logic [3:0]         row_weight [LANES];
  logic [4:0]         row_slot [LANES];
  logic signed [22:0] history [LANES][HISTORY];

  logic               column_valid;
  logic               column_clk;
  logic signed [18:0] column_blend [LANES];
  logic [LANES-1:0]   column_produces;
  logic [4:0]         column_slot [LANES];
  logic [15:0]        correlation [LANES];

  logic [SLOTS-1:0]   slot_valid;
  logic [15:0]        slot_data [SLOTS];
  logic [7:0]         group_settled;
  logic [2:0]         head;
  logic [5:0]         beat_count;
  logic               head_complete;
  logic               beat_ready;
  logic               beat_clk;

  // Horizontal blend, 16 left + w right - w left, which fits 23 bits. The products are added
  // in one tree, without first forming right - left.
  function automatic logic signed [22:0] blend_row(
    input logic [3:0]         weight,
    input logic signed [18:0] left,
    input logic signed [18:0] right
  );
    logic signed [22:0] near;
    logic signed [22:0] far;
    logic signed [22:0] factor;
    near = {{4{left[18]}}, left};
    far = {{4{right[18]}}, right};
    factor = {19'd0, weight};
    return (near <<< 4) + factor * far - factor * near;
  endfunction

  // Vertical blend, 16 upper + w lower - w upper, rounded to 1/256
  function automatic logic signed [18:0] blend_column(
    input logic [3:0]         weight,
    input logic signed [22:0] upper,
    input logic signed [22:0] lower
  );
    logic signed [26:0] near;
    logic signed [26:0] far;
    logic signed [26:0] factor;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    near = {{4{upper[22]}}, upper};
    far = {{4{lower[22]}}, lower};
    factor = {23'd0, weight};
    total = (near <<< 4) + factor * far - factor * near + 27'sd128;
    return total[26:8];
  endfunction

  // Saturate to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] rounded);
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Weights of both queries in flight, by buffer entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        gated_clk;
    logic [31:0] weights;

    cle_clock_gate u_gate (
      .clk(clk),
      .enable((command_valid & (command_entry == 1'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      weights <= command_weights;
    end

    assign weight_entry[entry] = weights;
  end

  // Pixel of lane 0 in the lane cycle that the dot products hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
      query_entry <= 1'b0;
      query_base <= 5'd0;
    end else if (dot_valid) begin
      if (position == LAST_PIXEL) begin
        position <= 8'd0;
        query_entry <= ~query_entry;
        query_base <= query_base + QUERY_SHIFT;
      end else begin
        position <= position + 8'd5;
      end
    end
  end

  assign query_weights = weight_entry[query_entry];

  // Keep lanes 3 and 4, the left neighbours of lanes 0 and 1 in the next lane cycle
  cle_clock_gate u_carry_gate (
    .clk(clk),
    .enable(dot_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carried[0] <= dot[3];
    carried[1] <= dot[4];
  end

  // Horizontal stage: each pixel of columns 1 to 7 is blended with its left neighbour
  cle_clock_gate u_row_gate (
    .clk(clk),
    .enable(dot_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    logic [7:0]         pixel;
    logic [1:0]         level;
    logic [1:0]         row_pair;
    logic [3:0]         step;
    logic               live;
    logic               produces;
    logic [4:0]         slot;
    logic signed [18:0] left;
    logic signed [18:0] right;

    // Pixel 5k + lane of the lane cycle. Lanes 1 to 4 carry none in lane cycle 51.
    assign pixel = position + 8'(lane);
    assign level = pixel[7:6];
    assign row_pair = pixel[5:4];
    assign step = pixel[3:0];
    if (lane == 0) begin : g_first
      assign live = 1'b1;
    end else begin : g_other
      assign live = position != LAST_PIXEL;
    end

    // An odd step is the lower row of its pair and closes V[2r][c], an even one closes
    // V[2r-1][c] from the row pair above
    assign produces = live & (step[0] ? step >= 4'd3 : (step >= 4'd2) & (row_pair != 2'd0));
    assign slot = query_base + 5'(5'd17 * 5'(level)) + 5'(5'd14 * 5'(row_pair)) + 5'(step[3:1])
                - 5'd1 - (step[0] ? 5'd0 : 5'd7);

    if (lane < 2) begin : g_carried
      assign left = carried[lane];
    end else begin : g_current
      assign left = dot[lane - 2];
    end
    assign right = dot[lane];

    always_ff @(posedge row_clk) begin
      row_blend[lane] <= blend_row(query_weights[8 * level +: 4], left, right);
      row_from_history[lane] <= ~step[0];
      row_produces[lane] <= produces;
      row_weight[lane] <= query_weights[8 * level + 4 +: 4];
      row_slot[lane] <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= dot_valid;
    end
  end

  // Vertical stage: the upper row is the lane to the left, or the same lane three lane cycles back
  cle_clock_gate u_column_gate (
    .clk(clk),
    .enable(row_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic signed [22:0] upper;

    if (lane == 0) begin : g_first
      assign upper = row_from_history[lane] ? history[lane][HISTORY - 1] : history[LANES - 1][0];
    end else begin : g_other
      assign upper = row_from_history[lane] ? history[lane][HISTORY - 1] : row_blend[lane - 1];
    end

    always_ff @(posedge column_clk) begin
      history[lane][0] <= row_blend[lane];
      for (int stage = 1; stage < HISTORY; stage++) begin
        history[lane][stage] <= history[lane][stage - 1];
      end
      column_blend[lane] <= blend_column(row_weight[lane], upper, row_blend[lane]);
      column_produces[lane] <= row_produces[lane];
      column_slot[lane] <= row_slot[lane];
    end

    assign correlation[lane] = saturate(column_blend[lane]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= row_valid;
    end
  end

  // Reorder buffer in stream order, four slots to a beat
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES-1:0] select;
    logic [15:0]      value;
    logic             write;
    logic             gated_clk;
    logic [15:0]      stored;

    always_comb begin
      value = 16'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        select[lane] = column_valid & column_produces[lane] & (column_slot[lane] == 5'(slot));
        value = value | (select[lane] ? correlation[lane] : 16'd0);
      end
    end

    assign write = |select;

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= value;
    end

    assign slot_data[slot] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (write) begin
        slot_valid[slot] <= 1'b1;
      end else if (beat_ready && head == 3'(slot / 4)) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (!(write && slot_valid[slot] && !(beat_ready && head == 3'(slot / 4))))
          else $error("reorder slot %0d written before it was sent", slot);
        assert ((select & (select - 1'b1)) == '0)
          else $error("lanes %b write reorder slot %0d together", select, slot);
      end
    end
  end

  // Beat register, loaded as soon as the head beat's four correlations are in. The first beat of
  // a query waits one more cycle, because in a stream it completes one cycle before the
  // previous query's last beat has left. Every query then has the same latency.
  assign head_complete = &slot_valid[4 * head +: 4];
  assign beat_ready = head_complete & ((beat_count != 6'd0) | group_settled[head]);

  for (genvar group = 0; group < SLOTS / 4; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_settled[group] <= 1'b0;
      end else begin
        group_settled[group] <= (&slot_valid[4 * group +: 4]) & ~(beat_ready & (head == 3'(group)));
      end
    end
  end

  cle_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_ready | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {slot_data[4 * head + 3], slot_data[4 * head + 2], slot_data[4 * head + 1], slot_data[4 * head]};
    beat_last <= beat_count == 6'(QUERY_BEATS - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      head <= 3'd0;
      beat_count <= 6'd0;
    end else begin
      beat_valid <= beat_ready;
      if (beat_ready) begin
        head <= head + 3'd1;
        beat_count <= beat_count == 6'(QUERY_BEATS - 1) ? 6'd0 : beat_count + 6'd1;
      end
    end
  end

endmodule
