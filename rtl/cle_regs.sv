// Register file, core side

module cle_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:2] access_address,
  input  logic        access_write,
  input  logic [1:0]  access_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic [2:0]  tile_state,
  input  logic [11:0] tile_beats,
  input  logic        query_accepted,
  input  logic        beat_sent,
  input  logic        entered_ready,
  output logic        load,
  output logic        irq_core
);

  localparam logic [31:0] IDENTITY = 32'h0C1E_0005;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ = 10'h003;
  localparam logic [9:0] ADDRESS_BEATS = 10'h004;
  localparam logic [9:0] ADDRESS_QUERIES = 10'h005;
  localparam logic [9:0] ADDRESS_CORR_BEATS = 10'h006;

  logic        request_sync;
  logic        access;
  logic [9:0]  word;
  logic        write;
  logic        irq_enable;
  logic        irq_ready;
  logic        irq_clear;
  logic [31:0] queries;
  logic [31:0] corr_beats;
  logic [31:0] value;

  cle_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // The crossing's address and data are stable while the request is high. No access is made
  // in reset, so the read data stays put for a fabric side that has not yet seen the reset.
  assign access = request_sync & ~acknowledge & rst_n;
  assign word = access_address;
  assign write = access & access_write;

  // Four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Control and interrupt
  assign irq_clear = write & (word == ADDRESS_IRQ) & access_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      irq_ready <= 1'b0;
      load <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      if (write & (word == ADDRESS_CTRL)) begin
        irq_enable <= access_data[1];
      end
      if (entered_ready) begin
        irq_ready <= 1'b1;
      end else if (irq_clear) begin
        irq_ready <= 1'b0;
      end
      load <= write & (word == ADDRESS_CTRL) & access_data[0];
      irq_core <= irq_ready & irq_enable;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queries <= 32'd0;
      corr_beats <= 32'd0;
    end else begin
      queries <= queries + 32'(query_accepted);
      corr_beats <= corr_beats + 32'(beat_sent);
    end
  end

  // Read mux
  always_comb begin
    case (word)
      ADDRESS_ID: value = IDENTITY;
      ADDRESS_CTRL: value = {30'd0, irq_enable, 1'b0};
      ADDRESS_STATUS: value = {29'd0, tile_state};
      ADDRESS_IRQ: value = {31'd0, irq_ready};
      ADDRESS_BEATS: value = {20'd0, tile_beats};
      ADDRESS_QUERIES: value = queries;
      ADDRESS_CORR_BEATS: value = corr_beats;
      default: value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= value;
    end
  end

endmodule
