// Bank scheduler

module cle_bank_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        command_valid,
  input  logic        command_entry,
  input  logic [63:0] command_origin,
  input  logic        hold,
  input  logic        fill_request,
  input  logic [7:0]  fill_enable,
  input  logic [7:0]  fill_write,
  input  logic [7:0]  fill_address,
  output logic [7:0]  bank_enable,
  output logic [7:0]  bank_write,
  output logic [63:0] bank_address,
  output logic        issue_valid,
  output logic [2:0]  issue_part,
  output logic [2:0]  issue_x,
  output logic        issue_y,
  output logic [7:0]  issue_inside,
  output logic        lane_start,
  output logic        lane_final,
  output logic [23:0] lane_slot,
  output logic        query_load,
  output logic        lane_active,
  output logic        lane_entry,
  output logic        pending_valid,
  output logic        pending_entry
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

  // Lane cycles, by k mod 8, that take the last pixel of a window
  localparam logic [7:0] FREEING_CYCLES = 8'b1101_1010;

  // Lane sequence
  logic        lane_ready;
  logic [5:0]  lane_cycle;
  logic [1:0]  pending_wait;
  logic        lane_first;
  logic        lane_frees;
  logic        lane_active_next;
  logic [5:0]  lane_cycle_next;
  logic        pending_valid_next;
  logic [1:0]  pending_wait_next;

  // Fetch sequence
  logic        fetch_busy;
  logic [4:0]  fetch_window;
  logic        fetch_waiting;
  logic [1:0]  free_parts;
  logic [2:0]  fetch_part;
  logic        part_freed;
  logic        room;
  logic        fetch_issue;
  logic        fetch_last;
  logic [4:0]  next_window;
  logic        load_fetch;
  logic        load_waiting;
  logic [63:0] start_origin;
  logic [63:0] fetch_origin;
  logic [31:0] fetch_origin_low;
  logic [31:0] fetch_origin_high;
  logic [31:0] waiting_origin_low;
  logic [31:0] waiting_origin_high;
  logic [3:0]  gated_clk;
  logic [4:0]  step_window;
  logic [1:0]  step_level;
  logic [7:0]  step_x;
  logic [7:0]  step_y;
  logic [7:0]  command_step_x;
  logic [7:0]  head_x;
  logic [7:0]  head_y;

  // Window of this cycle
  logic [7:0]  window_x;
  logic [7:0]  window_y;
  logic [1:0]  window_level;
  logic [3:0]  column_inside;
  logic [1:0]  row_inside;
  logic [7:0]  window_inside;
  logic [7:0]  window_enable;
  logic [7:0]  window_address [8];

  // Checks only
  logic [7:0]  pixel_hit [8];
  logic [7:0]  banks_wanted;

  // Word of a pixel in its bank, from x[5:3] and y[5:1]
  function automatic logic [7:0] word_address(input logic [1:0] pyramid_level, input logic [2:0] word_x, input logic [4:0] word_y);
    case (pyramid_level)
      2'd0: word_address = {word_y, word_x};
      2'd1: word_address = {2'b11, word_y[3:0], word_x[1:0]};
      2'd2: word_address = {4'b1111, word_y[2:0], word_x[0]};
      default: word_address = {6'b111111, word_y[1:0]};
    endcase
  endfunction

  // Column inside the extent of its level, from x[7:3]
  function automatic logic inside_x(input logic [1:0] pyramid_level, input logic [4:0] coarse_x);
    case (pyramid_level)
      2'd0: inside_x = coarse_x[4:3] == 2'd0;
      2'd1: inside_x = coarse_x[4:2] == 3'd0;
      2'd2: inside_x = coarse_x[4:1] == 4'd0;
      default: inside_x = coarse_x == 5'd0;
    endcase
  endfunction

  // Row inside the extent of its level
  function automatic logic inside_y(input logic [1:0] pyramid_level, input logic [7:0] y);
    case (pyramid_level)
      2'd0: inside_y = y < 8'd48;
      2'd1: inside_y = y < 8'd24;
      2'd2: inside_y = y < 8'd12;
      default: inside_y = y < 8'd6;
    endcase
  endfunction

  // Start a lane cycle unless held. Lane cycle 0 always comes from the pending command.
  assign lane_start = lane_ready & ~hold;
  assign lane_first = lane_start & ~lane_active;
  assign query_load = lane_first;

  assign lane_active_next = lane_first | (lane_active & ~(lane_start & lane_final));
  assign lane_cycle_next = lane_first ? 6'd1 : lane_cycle + {5'd0, lane_start};
  assign pending_valid_next = command_valid | (pending_valid & ~lane_first);
  assign pending_wait_next = command_valid ? 2'd2 : pending_wait - {1'b0, pending_wait != 2'd0};

  // Let a command start its lane cycles from the fourth edge after it was sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_cycle <= 6'd0;
      lane_final <= 1'b0;
      lane_ready <= 1'b0;
      lane_entry <= 1'b0;
      pending_valid <= 1'b0;
      pending_wait <= 2'd0;
      pending_entry <= 1'b0;
    end else begin
      lane_active <= lane_active_next;
      lane_cycle <= lane_cycle_next;
      lane_final <= lane_active_next & (lane_cycle_next == 6'd51);
      lane_ready <= lane_active_next | (pending_valid_next & (pending_wait_next == 2'd0));
      pending_valid <= pending_valid_next;
      pending_wait <= pending_wait_next;
      if (lane_first) begin
        lane_entry <= pending_entry;
      end
      if (command_valid) begin
        pending_entry <= command_entry;
      end
    end
  end

  // Step lane 0 through the buffer. The final lane cycle takes one pixel, so it steps by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slot <= 24'd1;
    end else if (lane_start) begin
      lane_slot <= lane_final ? {lane_slot[22:0], lane_slot[23]} : {lane_slot[18:0], lane_slot[23:19]};
    end
  end

  // Fetch only into a part whose pixels are all taken by this edge, since bc_hold may stop the lane cycles of
  // the next two edges while the window is read. Three parts keep the lanes at full rate under that rule.
  assign lane_frees = lane_active & FREEING_CYCLES[lane_cycle[2:0]];
  assign part_freed = lane_start & lane_frees;
  assign room = (free_parts != 2'd0) | part_freed;

  // Fetch ahead into the next command, and take a command at once when the fetch is idle
  assign fetch_issue = room & (fetch_busy | command_valid);
  assign fetch_last = fetch_issue & fetch_busy & (fetch_window == 5'd31);
  assign next_window = (fetch_busy ? fetch_window : 5'd0) + {4'd0, fetch_issue};

  assign load_fetch = fetch_busy ? fetch_last & (fetch_waiting | command_valid) : command_valid;
  assign load_waiting = fetch_busy & command_valid & ~(fetch_last & ~fetch_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_window <= 5'd0;
      fetch_waiting <= 1'b0;
      free_parts <= 2'd3;
      fetch_part <= 3'b001;
    end else begin
      fetch_busy <= fetch_busy ? ~fetch_last | fetch_waiting | command_valid : command_valid;
      fetch_window <= next_window;
      fetch_waiting <= load_waiting | (fetch_waiting & ~fetch_last);
      free_parts <= free_parts + {1'b0, part_freed} - {1'b0, fetch_issue};
      if (fetch_issue) begin
        fetch_part <= {fetch_part[1:0], fetch_part[2]};
      end
    end
  end

  // Gate the command origins
  for (genvar half = 0; half < 2; half++) begin : g_origin
    cle_clock_gate u_gate_fetch (
      .clk(clk),
      .enable(load_fetch | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk[half])
    );

    cle_clock_gate u_gate_waiting (
      .clk(clk),
      .enable(load_waiting | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk[2 + half])
    );
  end

  assign start_origin = fetch_busy & fetch_waiting ? {waiting_origin_high, waiting_origin_low} : command_origin;

  always_ff @(posedge gated_clk[0]) begin
    fetch_origin_low <= start_origin[31:0];
  end

  always_ff @(posedge gated_clk[1]) begin
    fetch_origin_high <= start_origin[63:32];
  end

  always_ff @(posedge gated_clk[2]) begin
    waiting_origin_low <= command_origin[31:0];
  end

  always_ff @(posedge gated_clk[3]) begin
    waiting_origin_high <= command_origin[63:32];
  end

  // Compute the next window's corner a cycle ahead, with the late issue decision on the last mux only.
  // Only window 0 of a command met by an idle fetch starts from the port register.
  assign fetch_origin = {fetch_origin_high, fetch_origin_low};
  assign step_window = fetch_window + 5'd1;
  assign step_level = step_window[4:3];
  assign step_x = fetch_origin[16 * step_level +: 8] + {5'd0, step_window[0], 2'd0};
  assign step_y = fetch_origin[16 * step_level + 8 +: 8] + {5'd0, step_window[2:1], 1'b0};
  assign command_step_x = command_origin[7:0] + 8'd4;

  always_ff @(posedge clk) begin
    if (load_fetch) begin
      head_x <= fetch_busy | ~fetch_issue ? start_origin[7:0] : command_step_x;
      head_y <= start_origin[15:8];
    end else if (fetch_issue) begin
      head_x <= step_x;
      head_y <= step_y;
    end
  end

  assign window_x = fetch_busy ? head_x : command_origin[7:0];
  assign window_y = fetch_busy ? head_y : command_origin[15:8];
  assign window_level = fetch_busy ? fetch_window[4:3] : 2'd0;

  // Mark the pixels of the window inside the level
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [4:0] column_coarse;

    assign column_coarse = 5'((window_x + 8'(column)) >> 3);
    assign column_inside[column] = inside_x(window_level, column_coarse);
  end

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign row_inside[row] = inside_y(window_level, window_y + 8'(row));
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign window_inside[slot] = column_inside[slot / 2] & row_inside[slot % 2];
  end

  // Give each bank the pixel pair of the window that falls in it
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [1:0] pair;
    logic       used;
    logic [4:0] pair_coarse;
    logic [7:0] row_y;

    assign pair = 2'(bank % 4) - window_x[2:1];
    assign used = ~pair[1] | (~pair[0] & window_x[0]);
    assign pair_coarse = 5'((window_x[7:1] + {5'd0, pair}) >> 2);
    assign row_y = window_y + {7'd0, window_y[0] ^ 1'(bank / 4)};
    assign window_enable[bank] = used & inside_x(window_level, pair_coarse) & inside_y(window_level, row_y);
    assign window_address[bank] = word_address(window_level, pair_coarse[2:0], row_y[5:1]);
  end

  // Load the macro pins, from the fill while it runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      bank_enable <= fill_enable | (fetch_issue ? window_enable : 8'd0);
      bank_write <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_address[8 * bank +: 8] <= fill_request ? fill_address : window_address[bank];
    end
  end

  // Send the window's alignment along with the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_part <= fetch_part;
    issue_x <= window_x[2:0];
    issue_y <= window_y[0];
    issue_inside <= window_inside;
  end

  // Every pixel of a window finds its word, and no bank is asked for two words
  for (genvar slot = 0; slot < 8; slot++) begin : g_check
    logic [7:0] pixel_x;
    logic [7:0] pixel_y;
    logic [2:0] pixel_bank;
    logic [7:0] pixel_word;
    logic       pixel_inside;

    assign pixel_x = window_x + 8'(slot / 2);
    assign pixel_y = window_y + 8'(slot % 2);
    assign pixel_bank = {pixel_y[0], pixel_x[2:1]};
    assign pixel_word = word_address(window_level, pixel_x[5:3], pixel_y[5:1]);
    assign pixel_inside = inside_x(window_level, pixel_x[7:3]) & inside_y(window_level, pixel_y);
    assign pixel_hit[slot] = pixel_inside ? 8'd1 << pixel_bank : 8'd0;

    assert property (@(posedge clk) !(checks_on && fetch_issue) || window_inside[slot] == pixel_inside)
      else $error("pixel %0d of the window marked %b inside the level", slot, window_inside[slot]);

    assert property (@(posedge clk) !(checks_on && fetch_issue && pixel_inside) || (window_enable[pixel_bank] && window_address[pixel_bank] == pixel_word))
      else $error("pixel %0d of the window misses its word in bank %0d", slot, pixel_bank);

    for (genvar other = slot + 1; other < 8; other++) begin : g_pair
      assert property (@(posedge clk) !(checks_on && fetch_issue && pixel_inside && g_check[other].pixel_inside && pixel_bank == g_check[other].pixel_bank) || (pixel_word == g_check[other].pixel_word && pixel_x[0] != g_check[other].pixel_x[0]))
        else $error("pixels %0d and %0d ask bank %0d for two words", slot, other, pixel_bank);
    end
  end

  // A bank reads exactly when a pixel inside the level lies in it
  always_comb begin
    banks_wanted = 8'd0;
    for (int slot = 0; slot < 8; slot++) begin
      banks_wanted = banks_wanted | pixel_hit[slot];
    end
  end

  assert property (@(posedge clk) !(checks_on && fetch_issue) || window_enable == banks_wanted)
    else $error("banks enabled %b where the window needs %b", window_enable, banks_wanted);

  // Never free more parts than the buffer holds
  assert property (@(posedge clk) !(checks_on && part_freed && !fetch_issue) || free_parts != 2'd3)
    else $error("lane cycle freed a buffer part that was never fetched");

  // At most one command waits
  assert property (@(posedge clk) !(checks_on && command_valid && pending_valid) || lane_first)
    else $error("command arrived while another was waiting");

  assert property (@(posedge clk) !(checks_on && command_valid && fetch_waiting) || fetch_last)
    else $error("command arrived while another was waiting for its fetch");

endmodule
