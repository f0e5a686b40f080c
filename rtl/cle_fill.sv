// Fill and pooling unit

module cle_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [511:0] read_data,
  output logic         busy,
  output logic         request,
  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [7:0]   address,
  output logic [127:0] write_data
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

  // Level 0 beats
  logic [5:0]   beat_x;
  logic [5:0]   beat_y;
  logic         beat_taken;
  logic         even_load;
  logic [63:0]  even_pixel;

  // Pooled levels 1 to 3
  logic [3:1]   pair_valid;
  logic [127:0] pair_data [1:3];
  logic [7:0]   pair_address [1:3];
  logic [2:0]   pair_bank [1:3];
  logic         pair_final;

  // Bank operation of this cycle
  logic [3:0]   grant;
  logic [1:0]   grant_level;
  logic [127:0] grant_data;
  logic [7:0]   grant_address;
  logic [2:0]   grant_bank;
  logic         grant_read;

  // Read-back pipeline
  logic         read_issued;
  logic         read_arrived;
  logic         pooled_valid;
  logic [1:0]   issued_level;
  logic [1:0]   arrived_level;
  logic [1:0]   pooled_level;
  logic [1:0]   issued_column;
  logic [1:0]   arrived_column;
  logic [71:0]  issued_sum;
  logic [71:0]  arrived_sum;
  logic [71:0]  below_sum;
  logic [71:0]  above_sum;
  logic [127:0] above_word;
  logic [63:0]  pooled_pixel;

  // Add the two pixels of a word, channel by channel
  function automatic logic [71:0] pair_sum(input logic [127:0] pair);
    for (int channel = 0; channel < 8; channel++) begin
      pair_sum[9 * channel +: 9] = 9'($signed(pair[8 * channel +: 8])) + 9'($signed(pair[64 + 8 * channel +: 8]));
    end
  endfunction

  // Count the beats of level 0
  assign beat_taken = beat_valid & (busy | start) & (start | beat_y != 6'd48);
  assign even_load = beat_taken & (start | ~beat_x[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat_x <= 6'd0;
      beat_y <= 6'd0;
    end else begin
      busy <= start | (busy & ~(grant[3] & pair_final));
      if (beat_taken) begin
        beat_x <= start ? 6'd1 : beat_x + 6'd1;
        beat_y <= start ? 6'd0 : beat_y + {5'd0, beat_x == 6'd63};
      end else if (start) begin
        beat_x <= 6'd0;
        beat_y <= 6'd0;
      end
    end
  end

  // Hold the even pixel of a pair
  for (genvar half = 0; half < 2; half++) begin : g_even
    logic        gated_clk;
    logic [31:0] stored;

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(even_load | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= beat_data[32 * half +: 32];
    end

    assign even_pixel[32 * half +: 32] = stored;
  end

  // Pair the pooled pixels of each level
  for (genvar level = 1; level < 4; level++) begin : g_level
    localparam int WIDTH = 6 - level;
    localparam int ADDRESS_BITS = 8 - 2 * level;
    localparam logic [WIDTH-1:0] LAST_X = WIDTH'((64 >> level) - 1);

    logic [WIDTH-1:0]        pool_x;
    logic [WIDTH-1:0]        pool_y;
    logic                    produced;
    logic                    produced_even;
    logic                    produced_odd;
    logic [ADDRESS_BITS-1:0] word_offset;
    logic [ADDRESS_BITS-1:0] stored_address;
    logic [2:0]              stored_bank;
    logic [63:0]             even;
    logic [127:0]            completed;
    logic [127:0]            pair;

    assign produced = pooled_valid & (pooled_level == 2'(level)) & ~start;
    assign produced_even = produced & ~pool_x[0];
    assign produced_odd = produced & pool_x[0];

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        pool_x <= '0;
        pool_y <= '0;
        pair_valid[level] <= 1'b0;
      end else begin
        if (produced) begin
          pool_x <= pool_x == LAST_X ? '0 : pool_x + 1'b1;
          pool_y <= pool_y + WIDTH'(pool_x == LAST_X);
        end
        pair_valid[level] <= produced_odd | (pair_valid[level] & ~grant[level]);
      end
    end

    // Keep only the address bits that vary within the level
    assign word_offset = ADDRESS_BITS'((8'(pool_y >> 1) << (3 - level)) | 8'(pool_x >> 3));

    always_ff @(posedge clk) begin
      if (produced_odd) begin
        stored_address <= word_offset;
        stored_bank <= {pool_y[0], pool_x[2:1]};
      end
    end

    assign pair_address[level] = {{(2 * level){1'b1}}, stored_address};
    assign pair_bank[level] = stored_bank;

    for (genvar half = 0; half < 2; half++) begin : g_even
      logic        gated_clk;
      logic [31:0] stored;

      cle_clock_gate u_gate (
        .clk(clk),
        .enable(produced_even | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= pooled_pixel[32 * half +: 32];
      end

      assign even[32 * half +: 32] = stored;
    end

    assign completed = {pooled_pixel, even};

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_pair
      logic        gated_clk;
      logic [31:0] stored;

      cle_clock_gate u_gate (
        .clk(clk),
        .enable(produced_odd | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= completed[32 * quarter +: 32];
      end

      assign pair[32 * quarter +: 32] = stored;
    end

    assign pair_data[level] = pair;

    // Write each pair before the next one of its level is complete
    assert property (@(posedge clk) !(checks_on && produced_odd && pair_valid[level]) || grant[level])
      else $error("level %0d pixel pair overwritten before it was written", level);
  end

  // The last pair of level 3 is the last word of a fill.
  assign pair_final = pair_address[3] == 8'd254 && pair_bank[3] == 3'd7;

  // Grant one word a cycle. Level 0 goes first because a beat never waits.
  assign grant[0] = beat_taken & ~start & beat_x[0];
  assign grant[1] = ~grant[0] & pair_valid[1] & ~start;
  assign grant[2] = ~grant[0] & ~pair_valid[1] & pair_valid[2] & ~start;
  assign grant[3] = ~grant[0] & ~pair_valid[1] & ~pair_valid[2] & pair_valid[3] & ~start;

  always_comb begin
    grant_level = 2'd0;
    grant_data = {beat_data, even_pixel};
    grant_address = {beat_y[5:1], beat_x[5:3]};
    grant_bank = {beat_y[0], beat_x[2:1]};
    for (int level = 1; level < 4; level++) begin
      if (grant[level]) begin
        grant_level = 2'(level);
        grant_data = pair_data[level];
        grant_address = pair_address[level];
        grant_bank = pair_bank[level];
      end
    end
  end

  // Read back the pair above an odd row. It lies in the even half of the banks.
  assign request = |grant;
  assign grant_read = request & grant_bank[2] & ~grant[3];
  assign address = grant_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write[bank] = request & (grant_bank == 3'(bank));
      bank_enable[bank] = bank_write[bank] | (grant_read & ({1'b0, grant_bank[1:0]} == 3'(bank)));
    end
  end

  // Register the write data
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_write
    logic        gated_clk;
    logic [31:0] stored;

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(request | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= grant_data[32 * quarter +: 32];
    end

    assign write_data[32 * quarter +: 32] = stored;
  end

  // Pool with the word above as it returns from the bank
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_issued <= 1'b0;
      read_arrived <= 1'b0;
      pooled_valid <= 1'b0;
    end else begin
      read_issued <= grant_read;
      read_arrived <= read_issued;
      pooled_valid <= read_arrived;
    end
  end

  assign above_word = read_data[128 * arrived_column +: 128];

  always_ff @(posedge clk) begin
    issued_level <= grant_level + 2'd1;
    issued_column <= grant_bank[1:0];
    issued_sum <= pair_sum(grant_data);
    arrived_level <= issued_level;
    arrived_column <= issued_column;
    arrived_sum <= issued_sum;
    pooled_level <= arrived_level;
    below_sum <= arrived_sum;
    above_sum <= pair_sum(above_word);
  end

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      pooled_pixel[8 * channel +: 8] = 8'((10'($signed(below_sum[9 * channel +: 9])) + 10'($signed(above_sum[9 * channel +: 9])) + 10'sd2) >>> 2);
    end
  end

  // A level 2 pixel pair is written before the next even pixel of the level
  // is stored, and its odd pixel never comes at the edge after the even one.
  // The pair registers are therefore read only while they hold the word of
  // the odd pixel's edge. make prove-fill-pair proves both for any inputs;
  // level 1 has no such margin, since its pair can still wait when the next
  // even pixel arrives (design review DR-27).
  logic produced_level_2 = 1'b0;
  always_ff @(posedge clk) begin
    produced_level_2 <= g_level[2].produced;
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(g_level[2].produced_even && pair_valid[2]))
        else $error("level 2 even pixel stored while the pair before it waits");
      assert (!(g_level[2].produced && produced_level_2))
        else $error("level 2 pixels in successive cycles");
    end
  end

endmodule
