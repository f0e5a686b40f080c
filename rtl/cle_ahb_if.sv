// AHB-Lite subordinate

module cle_ahb_if (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [11:2] access_address,
  output logic        access_write,
  output logic [1:0]  access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        irq_core,
  output logic        irq
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    ERROR_FIRST = 2'd2,
    ERROR_SECOND = 2'd3
  } phase_t;

  phase_t      phase;
  logic        core_running;
  logic        acknowledge_sync;
  logic        transfer;
  logic        start;
  logic        abandon;
  logic [4:0]  drain;
  logic [11:2] pending_address;
  logic        pending_write;

  cle_sync u_core_reset_sync (
    .clk(hclk),
    .d(rst_n),
    .q(core_running)
  );

  cle_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  cle_sync u_irq_sync (
    .clk(hclk),
    .d(irq_core),
    .q(irq)
  );

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  // A request is abandoned, before its acknowledge has been seen, by a fabric reset and by
  // a core reset that ends a waiting access with ERROR. The core can still perform it for
  // three clk periods, so the next request waits 16 cycles from the drop and then for the
  // acknowledge to be low, before the crossing registers change.
  assign abandon = (phase == WAIT) & ~core_running;
  assign start = (phase == WAIT) & ~request & ~acknowledge_sync & drain[4] & core_running;

  always_ff @(posedge hclk) begin
    if (!hresetn || abandon) begin
      drain <= 5'd0;
    end else if (!drain[4]) begin
      drain <= drain + 5'd1;
    end
  end

  // Address phase
  always_ff @(posedge hclk) begin
    if (transfer & ahb_hreadyout) begin
      pending_address <= ahb_haddr;
      pending_write <= ahb_hwrite;
    end
  end

  // Crossing registers, loaded only when a request starts
  always_ff @(posedge hclk) begin
    if (start) begin
      access_address <= pending_address;
      access_write <= pending_write;
      access_data <= ahb_hwdata;
    end
  end

  // Data phase and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (phase)
        WAIT: begin
          if (!core_running) begin
            phase <= ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= 32'd0;
          end else if (request & acknowledge_sync) begin
            phase <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= access_write ? 32'd0 : read_data;
          end else if (start) begin
            request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          phase <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (transfer & core_running) begin
            phase <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer) begin
            phase <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
            ahb_hrdata <= 32'd0;
          end else begin
            phase <= IDLE;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
