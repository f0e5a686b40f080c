// Tile control

module cle_tile_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic             query_accepted,
  input  logic             query_sent,
  input  logic             feat_valid,
  output logic             feat_ready,
  input  logic [511:0]     feat_data,
  output logic             fill_start,
  output logic             fill_valid,
  output logic [7:0][63:0] fill_data,
  input  logic [7:0]       fill_busy,
  output logic [2:0]       state,
  output logic [11:0]      beats,
  output logic             query_open,
  output logic             entered_ready
);

  localparam int SLICES = 8;
  localparam logic [11:0] TILE_BEATS = 12'd3072;

  typedef enum logic [2:0] {
    EMPTY = 3'd0,
    DRAINING = 3'd1,
    LOADING = 3'd2,
    POOLING = 3'd3,
    READY = 3'd4
  } tile_state_t;

  tile_state_t       current;
  tile_state_t       next;
  logic              start;
  logic              abort;
  logic              feat_accept;
  logic              last_beat;
  logic              drained;
  logic [3:0]        outstanding;
  logic [SLICES-1:0] busy_capture;
  logic              busy;

  assign feat_accept = feat_valid & feat_ready;
  assign last_beat = feat_accept & (beats == TILE_BEATS - 12'd1);

  // The accept strobe arrives a cycle after the accept, so a query taken at the LOAD edge
  // still counts
  assign drained = (outstanding == 4'd0) & ~query_accepted;

  // State transitions
  always_comb begin
    next = current;
    start = 1'b0;
    abort = 1'b0;
    case (current)
      EMPTY: begin
        if (load) begin
          next = LOADING;
          start = 1'b1;
        end
      end
      DRAINING: begin
        if (drained) begin
          next = LOADING;
          start = 1'b1;
        end
      end
      LOADING: begin
        if (load) begin
          next = EMPTY;
          abort = 1'b1;
        end else if (last_beat) begin
          next = POOLING;
        end
      end
      POOLING: begin
        if (load) begin
          next = EMPTY;
          abort = 1'b1;
        end else if (!busy) begin
          next = READY;
        end
      end
      READY: begin
        if (load) begin
          next = DRAINING;
        end
      end
      default: begin
        next = EMPTY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= EMPTY;
      entered_ready <= 1'b0;
      fill_start <= 1'b0;
      fill_valid <= 1'b0;
      beats <= 12'd0;
    end else begin
      current <= next;
      entered_ready <= (current == POOLING) & (next == READY);
      fill_start <= start;
      fill_valid <= feat_accept;
      if (start | abort) begin
        beats <= 12'd0;
      end else if (feat_accept) begin
        beats <= beats + 12'd1;
      end
    end
  end

  // feat_ready drops with the synchronized port reset, a cycle ahead of the core reset
  always_ff @(posedge clk) begin
    if (!(rst_n & handshake_rst_n)) begin
      feat_ready <= 1'b0;
    end else begin
      feat_ready <= next == LOADING;
    end
  end

  assign state = current;
  assign query_open = (current == READY) & ~load;

  // Queries accepted and not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(query_accepted) - 4'(query_sent);
    end
  end

  // Fill status of every slice, captured in the south strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_capture <= '0;
      busy <= 1'b0;
    end else begin
      busy_capture <= fill_busy;
      busy <= |busy_capture;
    end
  end

  // Feature capture registers, one under each slice
  // Each slice's gate takes its enable from a copy of feat_ready placed beside it, because the
  // gate's clock runs ahead of the registers and leaves no time for a wire from the centre. The
  // copy also holds the gate open for the cycle after reset, which loads the beat on the port;
  // the slices take captured data only with fill_valid.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_capture
    logic        gated_clk;
    logic        capture_open;
    logic [63:0] captured;

    always_ff @(posedge clk) begin
      capture_open <= (next == LOADING) | ~rst_n;
    end

    cle_clock_gate u_gate (
      .clk(clk),
      .enable(capture_open),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      captured <= feat_data[64 * slice +: 64];
    end

    assign fill_data[slice] = captured;
  end

endmodule
