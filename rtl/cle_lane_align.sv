// Window alignment network

module cle_lane_align (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          issue_valid,
  input  logic [2:0]    issue_part,
  input  logic [2:0]    issue_x,
  input  logic          issue_y,
  input  logic [7:0]    issue_inside,
  input  logic [1023:0] read_data,
  output logic          write_valid,
  output logic [2:0]    write_part,
  output logic [7:0]    write_inside,
  output logic [511:0]  window
);

  logic [2:0] read_x;
  logic       read_y;

  // Follow the window through the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_part <= issue_part;
    read_x <= issue_x;
    read_y <= issue_y;
    write_inside <= issue_inside;
  end

  // Put pixel w of the window in slot w
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [2:0] column;
    logic       row;

    assign column = read_x + 3'(slot / 2);
    assign row = read_y ^ 1'(slot % 2);
    assign window[64 * slot +: 64] = read_data[64 * {row, column} +: 64];
  end

endmodule
