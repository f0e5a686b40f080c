// Correlation lookup slice

module cle_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic        bc_entry,
  input  logic [63:0] bc_origin,
  input  logic        bc_hold,
  input  logic [63:0] qv_data,
  output logic        ps_valid,
  output logic [94:0] ps_data,
  input  logic        fill_start,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_busy,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int LANES = 5;

  // Port registers
  logic        reset_n;
  logic        command_valid;
  logic        command_entry;
  logic [63:0] command_origin;
  logic        hold;
  logic        start;
  logic        beat_valid;
  logic [63:0] beat_data;

  // Bank ports
  logic [7:0]    bank_enable;
  logic [7:0]    bank_write;
  logic [63:0]   bank_address;
  logic [127:0]  write_data;
  logic [1023:0] read_data;

  // Scheduler and fill
  logic                 issue_valid;
  logic [2:0]           issue_part;
  logic [2:0]           issue_x;
  logic                 issue_y;
  logic [7:0]           issue_inside;
  logic                 lane_start;
  logic                 lane_final;
  logic [23:0]          lane_slot;
  logic                 query_load;
  logic                 lane_active;
  logic                 lane_entry;
  logic                 pending_valid;
  logic                 pending_entry;
  logic                 fill_request;
  logic [7:0]           fill_enable;
  logic [7:0]           fill_write;
  logic [7:0]           fill_address;

  // Lanes
  logic                 write_valid;
  logic [2:0]           write_part;
  logic [7:0]           write_inside;
  logic [511:0]         window;
  logic                 operand_valid;
  logic [64*LANES-1:0]  operand;
  logic [63:0]          query;
  logic                 stage_valid;

  // Register every port but qv_data
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    command_valid <= bc_valid;
    command_entry <= bc_entry;
    command_origin <= bc_origin;
    hold <= bc_hold;
    start <= fill_start;
    beat_valid <= fill_valid;
    beat_data <= fill_data;
  end

  // Checks act once the reset has been held for eight edges, because the
  // registers and the reset pipeline feeding reset_n start from any state.
  // These registers feed only the assertions, so synthesis leaves them out.
  logic checks_armed = 1'b0;
  wire checks_on = checks_armed && reset_n === 1'b1;

  logic [3:0] reset_edges = 4'd0;
  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_edges <= 4'd0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // Chains are stitched in layout
  assign scan_out = 4'b0;

  // The vector is written at the command's own edge, so its strobe and entry come straight from the pins.
  cle_qv_buffer u_qv_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .qv_data(qv_data),
    .write_valid(bc_valid),
    .write_entry(bc_entry),
    .read_valid(query_load),
    .read_entry(pending_entry),
    .query(query)
  );

  cle_bank_sched u_bank_sched (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_entry(command_entry),
    .command_origin(command_origin),
    .hold(hold),
    .fill_request(fill_request),
    .fill_enable(fill_enable),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .issue_valid(issue_valid),
    .issue_part(issue_part),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_inside(issue_inside),
    .lane_start(lane_start),
    .lane_final(lane_final),
    .lane_slot(lane_slot),
    .query_load(query_load),
    .lane_active(lane_active),
    .lane_entry(lane_entry),
    .pending_valid(pending_valid),
    .pending_entry(pending_entry)
  );

  cle_fill u_fill (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .read_data(read_data[511:0]),
    .busy(fill_busy),
    .request(fill_request),
    .bank_enable(fill_enable),
    .bank_write(fill_write),
    .address(fill_address),
    .write_data(write_data)
  );

  cle_sram u_bank_0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[7:0]),
    .write_data(write_data),
    .read_data(read_data[127:0])
  );

  cle_sram u_bank_1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[15:8]),
    .write_data(write_data),
    .read_data(read_data[255:128])
  );

  cle_sram u_bank_2 (
    .clk(clk),
    .chip_enable(bank_enable[2]),
    .write_enable(bank_write[2]),
    .address(bank_address[23:16]),
    .write_data(write_data),
    .read_data(read_data[383:256])
  );

  cle_sram u_bank_3 (
    .clk(clk),
    .chip_enable(bank_enable[3]),
    .write_enable(bank_write[3]),
    .address(bank_address[31:24]),
    .write_data(write_data),
    .read_data(read_data[511:384])
  );

  cle_sram u_bank_4 (
    .clk(clk),
    .chip_enable(bank_enable[4]),
    .write_enable(bank_write[4]),
    .address(bank_address[39:32]),
    .write_data(write_data),
    .read_data(read_data[639:512])
  );

  cle_sram u_bank_5 (
    .clk(clk),
    .chip_enable(bank_enable[5]),
    .write_enable(bank_write[5]),
    .address(bank_address[47:40]),
    .write_data(write_data),
    .read_data(read_data[767:640])
  );

  cle_sram u_bank_6 (
    .clk(clk),
    .chip_enable(bank_enable[6]),
    .write_enable(bank_write[6]),
    .address(bank_address[55:48]),
    .write_data(write_data),
    .read_data(read_data[895:768])
  );

  cle_sram u_bank_7 (
    .clk(clk),
    .chip_enable(bank_enable[7]),
    .write_enable(bank_write[7]),
    .address(bank_address[63:56]),
    .write_data(write_data),
    .read_data(read_data[1023:896])
  );

  cle_lane_align u_lane_align (
    .clk(clk),
    .rst_n(reset_n),
    .issue_valid(issue_valid),
    .issue_part(issue_part),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_inside(issue_inside),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_part(write_part),
    .write_inside(write_inside),
    .window(window)
  );

  cle_lane_buffer u_lane_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_part(write_part),
    .write_inside(write_inside),
    .window(window),
    .lane_start(lane_start),
    .lane_final(lane_final),
    .lane_slot(lane_slot),
    .operand(operand)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cle_dot_lane u_dot_lane (
      .clk(clk),
      .feature(operand[64 * lane +: 64]),
      .query(query),
      .partial_sum(ps_data[19 * lane +: 19])
    );
  end

  // Mark each lane cycle's partial sums
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      stage_valid <= 1'b0;
      ps_valid <= 1'b0;
    end else begin
      operand_valid <= lane_start;
      stage_valid <= operand_valid;
      ps_valid <= stage_valid;
    end
  end

  // Check that a new vector never replaces one still to be loaded
  assert property (@(posedge clk) !(checks_on && bc_valid) || !(lane_active && lane_entry == bc_entry) && !(pending_valid && pending_entry == bc_entry))
    else $error("query vector written into entry %0d of a command still in the lanes", bc_entry);

  // write_valid is low in the cycle after each edge at which the slice's
  // registered reset is low (specification, Core reset)
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    reset_seen <= reset_n === 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (write_valid === 1'b0)
        else $error("window write valid in the cycle after a reset edge");
    end
  end

endmodule
