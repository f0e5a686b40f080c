// Ongole-CLE top level

module ongole_cle (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [575:0] qry_data,
  output logic         corr_valid,
  input  logic         corr_ready,
  output logic [63:0]  corr_data,
  output logic         corr_last,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [511:0] feat_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int SLICES = 8;
  localparam int CHAINS = 4;
  localparam int SETTLE = 8;

  logic                    sync_rst_n;
  logic [SETTLE-1:0]       settle;
  logic                    settled;
  logic                    regs_rst_n;
  logic                    core_rst_n;

  logic                    header_valid;
  logic                    header_entry;
  logic [63:0]             header;
  logic                    query_open;
  logic                    lane_start;
  logic                    command_valid;
  logic                    command_entry;
  logic [63:0]             command_origin;
  logic [31:0]             command_weights;
  logic                    issue_hold;
  logic                    slice_command;
  logic                    slice_hold;

  logic [SLICES-1:0]       slice_rst_n;
  logic [SLICES-1:0]       bc_valid;
  logic [SLICES-1:0]       bc_entry;
  logic [SLICES-1:0][63:0] bc_origin;
  logic [SLICES-1:0]       bc_hold;
  logic [SLICES-1:0]       ps_valid;
  logic [SLICES-1:0][94:0] ps_data;
  logic                    fill_start;
  logic                    fill_valid;
  logic [SLICES-1:0][63:0] fill_data;
  logic [SLICES-1:0]       fill_busy;
  logic [SLICES:0][CHAINS-1:0] chain;

  logic                    dot_valid;
  logic [4:0][18:0]        dot;
  logic                    beat_valid;
  logic [63:0]             beat_data;
  logic                    beat_last;
  logic                    beat_sent;
  logic                    query_sent;

  logic [2:0]              tile_state;
  logic [11:0]             tile_beats;
  logic                    entered_ready;
  logic                    load;
  logic                    irq_core;
  logic                    request;
  logic                    acknowledge;
  logic [11:2]             access_address;
  logic                    access_write;
  logic [1:0]              access_data;
  logic [31:0]             read_data;

  // Core reset
  cle_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  // Hold the top in reset until the slices' delayed reset has cleared their outputs
  // The top's reset is the register settled. It falls only with the synchronizer's output
  // and then stays low for at least SETTLE cycles, and at the first edge after it rises
  // nothing that can move the top out of its reset state is high. The constraints give its
  // paths two cycles on that ground, and the assertions below check both claims. The
  // register file has a copy of its own, regs_rst_n, timed at one cycle, because an access
  // that waits at the release loads the acknowledge and the registers at that edge.
  always_ff @(posedge clk) begin
    settle <= {settle[SETTLE-2:0], sync_rst_n};
    settled <= sync_rst_n & (&settle);
    regs_rst_n <= sync_rst_n & (&settle);
  end

  assign core_rst_n = settled;

  // Assertions act only once both the port and the synchronized reset are released,
  // because registers start from any state until the reset has reached them.
  logic checks_on;
  assign checks_on = rst_n & core_rst_n;

  // Query path
  cle_query_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .handshake_rst_n(sync_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_header(qry_data[575:512]),
    .query_open(query_open),
    .slice_command(slice_command),
    .slice_hold(slice_hold),
    .header_valid(header_valid),
    .header_entry(header_entry),
    .header(header),
    .lane_start(lane_start)
  );

  cle_weight_gen u_weight_gen (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .header_valid(header_valid),
    .header_entry(header_entry),
    .header(header),
    .command_valid(command_valid),
    .command_entry(command_entry),
    .command_origin(command_origin),
    .command_weights(command_weights)
  );

  cle_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sync_rst_n(sync_rst_n),
    .command_valid(command_valid),
    .command_entry(command_entry),
    .command_origin(command_origin),
    .issue_hold(issue_hold),
    .slice_rst_n(slice_rst_n),
    .bc_valid(bc_valid),
    .bc_entry(bc_entry),
    .bc_origin(bc_origin),
    .bc_hold(bc_hold),
    .slice_command(slice_command),
    .slice_hold(slice_hold)
  );

  // Slices, west to east
  assign chain[0] = scan_in[CHAINS-1:0];

  cle_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .bc_valid(bc_valid[0]),
    .bc_entry(bc_entry[0]),
    .bc_origin(bc_origin[0]),
    .bc_hold(bc_hold[0]),
    .qv_data(qry_data[63:0]),
    .ps_valid(ps_valid[0]),
    .ps_data(ps_data[0]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[0]),
    .fill_busy(fill_busy[0]),
    .scan_en(scan_en),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  cle_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .bc_valid(bc_valid[1]),
    .bc_entry(bc_entry[1]),
    .bc_origin(bc_origin[1]),
    .bc_hold(bc_hold[1]),
    .qv_data(qry_data[127:64]),
    .ps_valid(ps_valid[1]),
    .ps_data(ps_data[1]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[1]),
    .fill_busy(fill_busy[1]),
    .scan_en(scan_en),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  cle_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .bc_valid(bc_valid[2]),
    .bc_entry(bc_entry[2]),
    .bc_origin(bc_origin[2]),
    .bc_hold(bc_hold[2]),
    .qv_data(qry_data[191:128]),
    .ps_valid(ps_valid[2]),
    .ps_data(ps_data[2]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[2]),
    .fill_busy(fill_busy[2]),
    .scan_en(scan_en),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  cle_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .bc_valid(bc_valid[3]),
    .bc_entry(bc_entry[3]),
    .bc_origin(bc_origin[3]),
    .bc_hold(bc_hold[3]),
    .qv_data(qry_data[255:192]),
    .ps_valid(ps_valid[3]),
    .ps_data(ps_data[3]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[3]),
    .fill_busy(fill_busy[3]),
    .scan_en(scan_en),
    .scan_in(chain[3]),
    .scan_out(chain[4])
  );

  cle_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .bc_valid(bc_valid[4]),
    .bc_entry(bc_entry[4]),
    .bc_origin(bc_origin[4]),
    .bc_hold(bc_hold[4]),
    .qv_data(qry_data[319:256]),
    .ps_valid(ps_valid[4]),
    .ps_data(ps_data[4]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[4]),
    .fill_busy(fill_busy[4]),
    .scan_en(scan_en),
    .scan_in(chain[4]),
    .scan_out(chain[5])
  );

  cle_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .bc_valid(bc_valid[5]),
    .bc_entry(bc_entry[5]),
    .bc_origin(bc_origin[5]),
    .bc_hold(bc_hold[5]),
    .qv_data(qry_data[383:320]),
    .ps_valid(ps_valid[5]),
    .ps_data(ps_data[5]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[5]),
    .fill_busy(fill_busy[5]),
    .scan_en(scan_en),
    .scan_in(chain[5]),
    .scan_out(chain[6])
  );

  cle_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .bc_valid(bc_valid[6]),
    .bc_entry(bc_entry[6]),
    .bc_origin(bc_origin[6]),
    .bc_hold(bc_hold[6]),
    .qv_data(qry_data[447:384]),
    .ps_valid(ps_valid[6]),
    .ps_data(ps_data[6]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[6]),
    .fill_busy(fill_busy[6]),
    .scan_en(scan_en),
    .scan_in(chain[6]),
    .scan_out(chain[7])
  );

  cle_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .bc_valid(bc_valid[7]),
    .bc_entry(bc_entry[7]),
    .bc_origin(bc_origin[7]),
    .bc_hold(bc_hold[7]),
    .qv_data(qry_data[511:448]),
    .ps_valid(ps_valid[7]),
    .ps_data(ps_data[7]),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data[7]),
    .fill_busy(fill_busy[7]),
    .scan_en(scan_en),
    .scan_in(chain[7]),
    .scan_out(chain[8])
  );

  // The fabric clock's chain is stitched in the layout
  assign scan_out = {1'b0, chain[SLICES]};

  // Correlation path

  cle_reduce u_reduce (
    .clk(clk),
    .rst_n(core_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .dot_valid(dot_valid),
    .dot(dot)
  );

  cle_interp u_interp (
    .clk(clk),
    .rst_n(core_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_entry(command_entry),
    .command_weights(command_weights),
    .dot_valid(dot_valid),
    .dot(dot),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last)
  );

  cle_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .handshake_rst_n(sync_rst_n),
    .checks_on(checks_on),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_data(corr_data),
    .corr_last(corr_last),
    .issue_hold(issue_hold),
    .beat_sent(beat_sent),
    .query_sent(query_sent)
  );

  // Tile and fill
  cle_tile_ctrl u_tile_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .handshake_rst_n(sync_rst_n),
    .scan_en(scan_en),
    .load(load),
    .query_accepted(header_valid),
    .query_sent(query_sent),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .fill_start(fill_start),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_busy(fill_busy),
    .state(tile_state),
    .beats(tile_beats),
    .query_open(query_open),
    .entered_ready(entered_ready)
  );

  // Registers and their crossing
  cle_regs u_regs (
    .clk(clk),
    .rst_n(regs_rst_n),
    .request(request),
    .access_address(access_address),
    .access_write(access_write),
    .access_data(access_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .tile_state(tile_state),
    .tile_beats(tile_beats),
    .query_accepted(header_valid),
    .beat_sent(beat_sent),
    .entered_ready(entered_ready),
    .load(load),
    .irq_core(irq_core)
  );

  cle_ahb_if u_ahb_if (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[11:2]),
    .ahb_htrans(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata[1:0]),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .access_address(access_address),
    .access_write(access_write),
    .access_data(access_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .irq_core(irq_core),
    .irq(irq)
  );

  // Every lane cycle that the copy of the schedule starts must return from the slices three edges later
  assert property (@(posedge clk) disable iff (checks_on !== 1'b1) ps_valid[0] == $past(lane_start, 3))
    else $error("slice returns differ from the copy of the lane schedule");

  // Once the core reset falls, it stays low for SETTLE cycles at least. Both checks act
  // once it has been low that long, since registers start from any state.
  logic [SETTLE-1:0] reset_history = '0;
  logic              reset_applied = 1'b0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[SETTLE-2:0], core_rst_n};
    if (core_rst_n === 1'b0 && reset_history === '0) begin
      reset_applied <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset_applied !== 1'b1) $rose(core_rst_n) |-> reset_history == '0)
    else $error("core reset low for fewer than %0d cycles", SETTLE);

  // At the first edge after the core reset rises, the top takes no input that can move it
  // out of its reset state: no LOAD, no handshake at its ports and nothing from the slices
  assert property (@(posedge clk) disable iff (reset_applied !== 1'b1) $rose(core_rst_n) |->
                   !load && !qry_ready && !feat_ready && !corr_valid && ps_valid == '0 && fill_busy == '0)
    else $error("input to the top at the first edge after the core reset rises");

  // Only the register bits that can be written cross to the core
  logic unused;
  assign unused = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hwdata[31:2], scan_in[4]};

  // A slice whose rst_n pin is low at edge e holds ps_valid and fill_busy low
  // at edges e+2 to e+4 (specification, Core reset), on the slice's own pins
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_reset_check
    logic [3:0] reset_seen = 4'd0;
    always_ff @(posedge clk) begin
      reset_seen <= {reset_seen[2:0], slice_rst_n[slice] === 1'b0};
    end

    always_ff @(posedge clk) begin
      if (|reset_seen[3:1]) begin
        assert (ps_valid[slice] === 1'b0 && fill_busy[slice] === 1'b0)
          else $error("slice %0d: ps_valid %b fill_busy %b two to four edges after its reset", slice,
                      ps_valid[slice], fill_busy[slice]);
      end
    end
  end

endmodule
