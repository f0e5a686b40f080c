// Query-vector buffer

module cle_qv_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] qv_data,
  input  logic        write_valid,
  input  logic        write_entry,
  input  logic        read_valid,
  input  logic        read_entry,
  output logic [63:0] query
);

  localparam int DELAY = 5;

  logic [63:0] delay_line [DELAY];
  logic [63:0] delayed;
  logic        load_0;
  logic        load_1;
  logic [5:0]  gated_clk;
  logic [31:0] entry_0_low;
  logic [31:0] entry_0_high;
  logic [31:0] entry_1_low;
  logic [31:0] entry_1_high;
  logic [63:0] selected;
  logic [31:0] query_low;
  logic [31:0] query_high;

  // Match the broadcast latency of the command
  always_ff @(posedge clk) begin
    delay_line[0] <= qv_data;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_line[stage] <= delay_line[stage - 1];
    end
  end

  assign delayed = delay_line[DELAY - 1];

  // Write the entry that the command names
  assign load_0 = write_valid & ~write_entry;
  assign load_1 = write_valid & write_entry;

  cle_clock_gate u_gate_0_low (
    .clk(clk),
    .enable(load_0 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[0])
  );

  cle_clock_gate u_gate_0_high (
    .clk(clk),
    .enable(load_0 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[1])
  );

  cle_clock_gate u_gate_1_low (
    .clk(clk),
    .enable(load_1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[2])
  );

  cle_clock_gate u_gate_1_high (
    .clk(clk),
    .enable(load_1 | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[3])
  );

  always_ff @(posedge gated_clk[0]) begin
    entry_0_low <= delayed[31:0];
  end

  always_ff @(posedge gated_clk[1]) begin
    entry_0_high <= delayed[63:32];
  end

  always_ff @(posedge gated_clk[2]) begin
    entry_1_low <= delayed[31:0];
  end

  always_ff @(posedge gated_clk[3]) begin
    entry_1_high <= delayed[63:32];
  end

  // Load the vector beside the lane operands
  assign selected = read_entry ? {entry_1_high, entry_1_low} : {entry_0_high, entry_0_low};

  cle_clock_gate u_gate_query_low (
    .clk(clk),
    .enable(read_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[4])
  );

  cle_clock_gate u_gate_query_high (
    .clk(clk),
    .enable(read_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk[5])
  );

  always_ff @(posedge gated_clk[4]) begin
    query_low <= selected[31:0];
  end

  always_ff @(posedge gated_clk[5]) begin
    query_high <= selected[63:32];
  end

  assign query = {query_high, query_low};

endmodule
