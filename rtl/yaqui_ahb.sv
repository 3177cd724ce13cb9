// ----------------------------------------------------------------------------
// yaqui_ahb.sv  AHB-Lite slave, strip registers and crossing
// ----------------------------------------------------------------------------

module yaqui_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Power-state controller
  input  logic        engine_available,
  input  logic [2:0]  psc_state,
  input  logic        pwr_req_sync,
  input  logic        eng_rst_req,
  input  logic        iso_pass,
  output logic        crossing_busy,

  // Synchronized engine status
  input  logic        halted_sync,
  input  logic        error_sync,
  input  logic        event_sync,
  input  logic        ready_sync,

  // Crossing, engine side clamped
  output logic        xreq,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  output logic        xwrite,
  input  logic        xack,
  input  logic        xerr,
  input  logic [31:0] xrdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE     = 32'h5942_5045;

  localparam logic [1:0]  REG_ID       = 2'd0;
  localparam logic [1:0]  REG_PWR      = 2'd1;
  localparam logic [1:0]  REG_IRQ      = 2'd2;
  localparam logic [1:0]  REG_IRQEN    = 2'd3;

  localparam logic [2:0]  ST_ON        = 3'd3;
  localparam logic [2:0]  ST_DRAIN     = 3'd4;
  localparam logic [2:0]  ST_QUIESCE   = 3'd5;

  localparam logic [1:0]  PH_IDLE      = 2'd0;
  localparam logic [1:0]  PH_ERROR     = 2'd1;
  localparam logic [1:0]  PH_ACK_LOW   = 2'd2;
  localparam logic [1:0]  PH_ACK_HIGH  = 2'd3;

  logic [1:0]  phase;
  logic        strip_write;
  logic [1:0]  strip_index;

  logic        accept;
  logic        word_ok;
  logic        strip_hit;
  logic        engine_hit;

  logic        xack_sync;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  status_last;
  logic        engine_on;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [31:0] strip_rdata;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign accept     = hsel & hready & htrans[1];
  assign word_ok    = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign strip_hit  = haddr < 16'h0010;
  assign engine_hit = (haddr >= 16'h0040 && haddr <= 16'h00CF)
                    || (haddr >= 16'h1000 && haddr <= 16'h3FFF)
                    || (haddr >= 16'h4000 && haddr <= 16'h45FF)
                    || (haddr >= 16'h5000 && haddr <= 16'h50FF);

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  // Count status edges only while the engine is on: releasing or asserting
  // the clamps moves the synchronized levels with no engine event behind
  // them.
  assign engine_on = (psc_state == ST_ON) || (psc_state == ST_DRAIN) || (psc_state == ST_QUIESCE);

  assign irq_set   = {event_sync ^ status_last[2],
                      error_sync & ~status_last[1],
                      halted_sync & ~status_last[0]} & {3{engine_on}};
  assign irq_clear = (strip_write && strip_index == REG_IRQ) ? hwdata[2:0] : 3'b000;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (strip_write && strip_index == REG_IRQEN) ? hwdata[2:0] : irq_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status  <= '0;
      irq_enable  <= '0;
      status_last <= '0;
      irq         <= 1'b0;
    end
    else begin
      irq_status  <= irq_status_next;
      irq_enable  <= irq_enable_next;
      status_last <= {event_sync, error_sync, halted_sync};
      irq         <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Strip register read
  // ==========================================================================

  // Reads take the registers' next values, so that a read right behind a
  // write to the same register returns the written data.
  always_comb begin
    case (haddr[3:2])
      REG_ID:    strip_rdata = ID_VALUE;
      REG_PWR:   strip_rdata = {25'd0, ready_sync, pwr_req_sync, eng_rst_req, ~iso_pass, psc_state};
      REG_IRQ:   strip_rdata = {29'd0, irq_status_next};
      REG_IRQEN: strip_rdata = {29'd0, irq_enable_next};
    endcase
  end

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================

  // Reset to 1, so that after hresetn no request rises before the engine's
  // acknowledge of a cut transfer has been seen low.
  yaqui_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (hclk),
    .rst (~hresetn),
    .d   (xack),
    .q   (xack_sync)
  );

  assign crossing_busy = (phase == PH_ACK_LOW) | xreq | xack_sync;

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase       <= PH_IDLE;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= '0;
      strip_write <= 1'b0;
      strip_index <= '0;
      xreq        <= 1'b0;
    end
    else begin
      strip_write <= 1'b0;

      case (phase)
        PH_IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (accept) begin
            if (word_ok && strip_hit) begin
              hrdata      <= strip_rdata;
              strip_write <= hwrite;
              strip_index <= haddr[3:2];
            end
            else if (word_ok && engine_hit && engine_available) begin
              phase     <= PH_ACK_LOW;
              hreadyout <= 1'b0;
            end
            else begin
              phase     <= PH_ERROR;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end
          end
        end

        PH_ERROR: begin
          phase     <= PH_IDLE;
          hreadyout <= 1'b1;
        end

        PH_ACK_LOW: begin
          if (!xack_sync) begin
            phase <= PH_ACK_HIGH;
            xreq  <= 1'b1;
          end
        end

        PH_ACK_HIGH: begin
          if (xack_sync) begin
            xreq   <= 1'b0;
            hrdata <= xrdata;
            if (xerr) begin
              phase <= PH_ERROR;
              hresp <= 1'b1;
            end
            else begin
              phase     <= PH_IDLE;
              hreadyout <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Crossing data
  // ==========================================================================

  // No reset, so that a request cut by hresetn keeps stable data. The
  // address loads in the address phase, when xreq is low and the engine
  // ignores it; the write data loads in the data phase, with xreq.
  always_ff @(posedge hclk) begin
    if (phase == PH_IDLE && accept && word_ok && engine_hit && engine_available) begin
      xaddr  <= haddr;
      xwrite <= hwrite;
    end
    if (phase == PH_ACK_LOW && !xack_sync) begin
      xwdata <= hwdata;
    end
  end

endmodule
