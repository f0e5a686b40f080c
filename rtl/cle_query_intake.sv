// Query intake

module cle_query_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        checks_on,
  input  logic        scan_en,
  input  logic        qry_valid,
  output logic        qry_ready,
  input  logic [63:0] qry_header,
  input  logic        query_open,
  input  logic        slice_command,
  input  logic        slice_hold,
  output logic        header_valid,
  output logic        header_entry,
  output logic [63:0] header,
  output logic        lane_start
);

  // A query accepted at edge A has its header here at A, its command at the slice pins in the
  // cycle ending at A+5 and its lane cycle 0 at A+9. Its first beat loads the output register
  // at A+23, a fixed latency of 23 cycles while corr_ready stays high.
  localparam int START_DELAY = 9;
  localparam int LANE_CYCLES = 52;
  localparam logic [5:0] LAST_CYCLE = 6'(LANE_CYCLES - 1);

  logic       accept;
  logic       next_entry;
  logic       header_clk;
  logic       lane_ready;
  logic       lane_active;
  logic [5:0] lane_cycle;
  logic       lane_final;
  logic       lane_first;
  logic       pending_valid;
  logic [1:0] pending_wait;
  logic       lane_active_next;
  logic [5:0] lane_cycle_next;
  logic       pending_valid_next;
  logic [1:0] pending_wait_next;
  logic [6:0] remaining;
  logic [6:0] remaining_next;

  assign accept = qry_valid & qry_ready;

  // Copy of the slices' lane sequence, on the command and hold as their boundary registers hold them
  assign lane_start = lane_ready & ~slice_hold;
  assign lane_first = lane_start & ~lane_active;

  assign lane_active_next = lane_first | (lane_active & ~(lane_start & lane_final));
  assign lane_cycle_next = lane_first ? 6'd1 : lane_cycle + {5'd0, lane_start};
  assign pending_valid_next = slice_command | (pending_valid & ~lane_first);
  assign pending_wait_next = slice_command ? 2'd2 : pending_wait - {1'b0, pending_wait != 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_cycle <= 6'd0;
      lane_final <= 1'b0;
      lane_ready <= 1'b0;
      pending_valid <= 1'b0;
      pending_wait <= 2'd0;
    end else begin
      lane_active <= lane_active_next;
      lane_cycle <= lane_cycle_next;
      lane_final <= lane_active_next & (lane_cycle_next == LAST_CYCLE);
      lane_ready <= lane_active_next | (pending_valid_next & (pending_wait_next == 2'd0));
      pending_valid <= pending_valid_next;
      pending_wait <= pending_wait_next;
    end
  end

  // Count lane cycles accepted but not yet started
  assign remaining_next = remaining + (accept ? 7'(LANE_CYCLES) : 7'd0) - {6'd0, lane_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 7'd0;
    end else begin
      remaining <= remaining_next;
    end
  end

  // Admit the next query just in time for its lane cycle 0 to follow lane cycle 51
  // The port's ready drops with the synchronized port reset, a cycle ahead of the core reset.
  always_ff @(posedge clk) begin
    if (!(rst_n & handshake_rst_n)) begin
      qry_ready <= 1'b0;
    end else begin
      qry_ready <= query_open & ~accept & (remaining_next <= 7'(START_DELAY));
    end
  end

  // Alternate the query-vector buffer entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_entry <= 1'b0;
      next_entry <= 1'b0;
    end else begin
      header_valid <= accept;
      if (accept) begin
        header_entry <= next_entry;
        next_entry <= ~next_entry;
      end
    end
  end

  // Header register
  cle_clock_gate u_header_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= qry_header;
  end

  // A command never finds another one waiting
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(slice_command && pending_valid && !lane_first))
        else $error("command reached the slices while another was waiting");
      assert (remaining <= 7'(START_DELAY + LANE_CYCLES))
        else $error("lane cycles of more than one query waiting: %0d", remaining);
    end
  end

endmodule
