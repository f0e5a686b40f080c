// Four-state reset check

// Slice instances as the top names them
`ifndef SLICE
`define SLICE(s) dut.u_slice_``s
`endif

module cle_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.909;
  localparam real HCLK_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 24;
  localparam int WATCH_CYCLES = 400;
  localparam int AHB_WAIT_LIMIT = 200;

  // Register offsets
  localparam logic [11:0] REGISTERS [7] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         qry_valid;
  logic         qry_ready;
  logic [575:0] qry_data;
  logic         corr_valid;
  logic         corr_ready;
  logic [63:0]  corr_data;
  logic         corr_last;
  logic         feat_valid;
  logic         feat_ready;
  logic [511:0] feat_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  ongole_cle dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_data(qry_data),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_data(corr_data),
    .corr_last(corr_last),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int  errors = 0;
  bit  watching = 1'b0;
  bit  watching_bus = 1'b0;

  // Report one unknown value, once a signal
  function automatic void unknown(input string name, inout bit reported);
    if (!reported) begin
      $display("RESET: %s is unknown at %0.3f ns", name, $realtime);
      reported = 1'b1;
      errors++;
    end
  endfunction

  // Watch the core outputs
  bit reported_core [4];
  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(qry_ready)) unknown("qry_ready", reported_core[0]);
      if ($isunknown(feat_ready)) unknown("feat_ready", reported_core[1]);
      if ($isunknown(corr_valid)) unknown("corr_valid", reported_core[2]);
      if ($isunknown(corr_last)) unknown("corr_last", reported_core[3]);
    end
  end

  // Watch the bus outputs
  bit reported_bus [3];
  always @(posedge hclk) begin
    if (watching_bus) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", reported_bus[0]);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", reported_bus[1]);
      if ($isunknown(irq)) unknown("irq", reported_bus[2]);
    end
  end

  // Watch each slice's pins: its outputs, and the broadcast registers behind the clock gates
  `define WATCH_SLICE(s) \
    bit reported_slice_``s [4]; \
    always @(posedge clk) begin \
      if (watching) begin \
        if ($isunknown(`SLICE(s).ps_valid)) unknown(`"u_slice_``s ps_valid`", reported_slice_``s[0]); \
        if ($isunknown(`SLICE(s).fill_busy)) unknown(`"u_slice_``s fill_busy`", reported_slice_``s[1]); \
        if ($isunknown(`SLICE(s).bc_entry)) unknown(`"u_slice_``s bc_entry`", reported_slice_``s[2]); \
        if ($isunknown(`SLICE(s).bc_origin)) unknown(`"u_slice_``s bc_origin`", reported_slice_``s[3]); \
      end \
    end

  `WATCH_SLICE(0)
  `WATCH_SLICE(1)
  `WATCH_SLICE(2)
  `WATCH_SLICE(3)
  `WATCH_SLICE(4)
  `WATCH_SLICE(5)
  `WATCH_SLICE(6)
  `WATCH_SLICE(7)

  // Every clock gate must open while the core reset holds (design review
  // DR-11), so that the registers behind it load in reset. The watch runs
  // from the edge at which the reset has reached every unit to the release.
  localparam int GATE_WATCH_FROM = 12;
  bit gates_watched = 1'b0;
  int gates_closed = 0;
  int gates_seen = 0;

  // Read one register over the bus
  task automatic read_register(input logic [11:0] address);
    int waited;

    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      waited++;
      if (waited > AHB_WAIT_LIMIT) begin
        $display("RESET: read of 0x%03h got no response", address);
        errors++;
        return;
      end
    end
    if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata)) begin
      $display("RESET: read of 0x%03h gave %h with response %b", address, ahb_hrdata, ahb_hresp);
      errors++;
    end else begin
      $display("RESET: register 0x%03h reads 0x%08h", address, ahb_hrdata);
    end
  endtask

  initial begin
    // Quiet the inputs
    rst_n = 1'b0;
    hresetn = 1'b0;
    qry_valid = 1'b0;
    qry_data = '0;
    corr_ready = 1'b0;
    feat_valid = 1'b0;
    feat_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Apply both resets from an unknown start
    $display("RESET: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (GATE_WATCH_FROM) @(posedge clk);
    #(DRIVE_DELAY);
    gates_watched = 1'b1;
    repeat (RESET_CYCLES - GATE_WATCH_FROM) @(posedge clk);
    #(DRIVE_DELAY);
    gates_watched = 1'b0;
    -> gates_judged;
    #(DRIVE_DELAY);
    if (gates_seen == 0) begin
      $display("RESET: no clock gate was watched");
      errors++;
    end else begin
      $display("RESET: %0d clock gates watched, %0d passed no edge in the reset", gates_seen, gates_closed);
    end
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    $display("RESET: both resets released at %0.3f ns", $realtime);

    // Watch the outputs from the release on
    watching = 1'b1;
    watching_bus = 1'b1;
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    // Read back every register
    foreach (REGISTERS[index]) begin
      read_register(REGISTERS[index]);
    end
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    // Report the verdict
    if (errors == 0) begin
      $display("RESET CHECK PASS: every clock gate open in reset, no watched output or register unknown after %0d cycles",
               WATCH_CYCLES);
    end else begin
      $error("RESET CHECK FAIL: %0d unknown values or shut clock gates", errors);
    end
    $finish;
  end

  event gates_judged;

  // Watchdog
  initial begin
    #(100 * (RESET_CYCLES + 2 * WATCH_CYCLES) * CLK_PERIOD);
    $error("RESET CHECK FAIL: watchdog expired");
    $finish;
  end

endmodule

// Counts the edges that one clock gate passes while the check watches
module cle_reset_gate_watch (
  input logic gated_clk
);

  int edges = 0;

  always @(posedge gated_clk) begin
    if (cle_reset_tb.gates_watched && gated_clk === 1'b1) begin
      edges++;
    end
  end

  always @(cle_reset_tb.gates_judged) begin
    cle_reset_tb.gates_seen++;
    if (edges == 0) begin
      $display("RESET: clock gate %m passed no edge in the reset");
      cle_reset_tb.gates_closed++;
      cle_reset_tb.errors++;
    end
  end

endmodule

bind cle_clock_gate cle_reset_gate_watch u_reset_watch (.gated_clk(gated_clk));
