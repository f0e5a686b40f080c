// Correlation output FIFO

module cle_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        checks_on,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [63:0] corr_data,
  output logic        corr_last,
  output logic        issue_hold,
  output logic        beat_sent,
  output logic        query_sent
);

  localparam int ENTRIES = 32;

  // A hold loaded at edge h follows the count after edge h-1 and stops lane cycles from h+4.
  // The last lane cycle, started at h+3, writes its correlations into the reorder buffer at h+13,
  // and the beats it completes leave in order, one an edge, by h+17. Counted through the order of
  // the walk, at most 17 beats enter the FIFO at edges h to h+17, so holding at 32 - 17 stored
  // beats never overflows.
  localparam int IN_FLIGHT = 17;
  localparam int HOLD_LEVEL = ENTRIES - IN_FLIGHT;

  logic [64:0] storage [ENTRIES];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [5:0]  count;
  logic        output_free;
  logic        push;
  logic        pop;
  logic        bypass;

  assign output_free = ~corr_valid | corr_ready;
  assign pop = output_free & (count != 6'd0);
  assign bypass = output_free & (count == 6'd0) & beat_valid;
  assign push = beat_valid & ~bypass;

  // Storage, one clock gate an entry. The beat is written at the write pointer even when it
  // bypasses, which keeps corr_ready off the gate enables. That entry is free whenever a beat
  // bypasses.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        gated_clk;
    logic [64:0] stored;

    cle_clock_gate u_gate (
      .clk(clk),
      .enable((beat_valid & (write_pointer == 5'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {beat_last, beat_data};
    end

    assign storage[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  // Output register
  // corr_valid drops with the synchronized port reset, a cycle ahead of the core reset.
  always_ff @(posedge clk) begin
    if (!(rst_n & handshake_rst_n)) begin
      corr_valid <= 1'b0;
      corr_last <= 1'b0;
    end else if (pop) begin
      corr_valid <= 1'b1;
      corr_last <= storage[read_pointer][64];
    end else if (bypass) begin
      corr_valid <= 1'b1;
      corr_last <= beat_last;
    end else if (output_free) begin
      corr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      corr_data <= storage[read_pointer][63:0];
    end else if (bypass) begin
      corr_data <= beat_data;
    end
  end

  // Issue hold and transfer strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_hold <= 1'b0;
      beat_sent <= 1'b0;
      query_sent <= 1'b0;
    end else begin
      issue_hold <= count >= 6'(HOLD_LEVEL);
      beat_sent <= corr_valid & corr_ready;
      query_sent <= corr_valid & corr_ready & corr_last;
    end
  end

  // Storage bounds
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(push && !pop && count == 6'(ENTRIES)))
        else $error("output FIFO overflow");
      assert (count <= 6'(ENTRIES))
        else $error("output FIFO count out of range: %0d", count);
      assert (!(pop && count == 6'd0))
        else $error("output FIFO underflow");
    end
  end

endmodule
