// ----------------------------------------------------------------------------
// yaqui_psc.sv  Power-state controller
// ----------------------------------------------------------------------------

module yaqui_psc (
  input  logic       hclk,
  input  logic       hresetn,

  input  logic       pwr_req,
  output logic       pwr_ack,

  // Synchronized engine status
  input  logic       halted_sync,
  input  logic       out_empty_sync,
  input  logic       quiesced_sync,
  input  logic       ready_sync,

  // Slave
  input  logic       crossing_busy,
  output logic       engine_available,
  output logic [2:0] state,
  output logic       pwr_req_sync,

  // Engine control
  output logic       eng_rst_req,
  output logic       quiesce_req,
  output logic       iso_pass
);

  // ==========================================================================
  // States
  // ==========================================================================

  localparam logic [2:0] ST_OFF     = 3'd0;
  localparam logic [2:0] ST_WAKE    = 3'd1;
  localparam logic [2:0] ST_RELEASE = 3'd2;
  localparam logic [2:0] ST_ON      = 3'd3;
  localparam logic [2:0] ST_DRAIN   = 3'd4;
  localparam logic [2:0] ST_QUIESCE = 3'd5;
  localparam logic [2:0] ST_ISOLATE = 3'd6;
  localparam logic [2:0] ST_RESET   = 3'd7;

  localparam logic [3:0] WAKE_LAST  = 4'd15;

  logic [3:0] wake_count;
  logic [6:0] settle;
  logic       settled;

  // ==========================================================================
  // Power request
  // ==========================================================================

  yaqui_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pwr_req_sync (
    .clk (hclk),
    .rst (~hresetn),
    .d   (pwr_req),
    .q   (pwr_req_sync)
  );

  // ==========================================================================
  // Reset settling
  // ==========================================================================

  // This register has no reset, so that it can count while hresetn is low.
  // It fills with ones from any start value, and the clamps assert on the
  // eighth cycle in RESET, once the engine's outputs have reset.
  always_ff @(posedge hclk) begin
    if (state == ST_RESET) begin
      settle <= {settle[5:0], 1'b1};
    end
    else begin
      settle <= '0;
    end
  end

  assign settled = settle[6];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state            <= ST_RESET;
      eng_rst_req      <= 1'b1;
      pwr_ack          <= 1'b0;
      quiesce_req      <= 1'b0;
      engine_available <= 1'b0;
      wake_count       <= '0;
    end
    else begin
      case (state)
        ST_RESET: begin
          if (settled) begin
            state <= ST_OFF;
          end
        end

        ST_OFF: begin
          if (pwr_req_sync) begin
            state <= ST_WAKE;
          end
        end

        ST_WAKE: begin
          wake_count <= wake_count + 4'd1;
          if (wake_count == WAKE_LAST) begin
            state <= ST_RELEASE;
          end
        end

        ST_RELEASE: begin
          eng_rst_req <= 1'b0;
          if (!eng_rst_req && ready_sync) begin
            state            <= ST_ON;
            pwr_ack          <= 1'b1;
            engine_available <= 1'b1;
          end
        end

        ST_ON: begin
          engine_available <= pwr_req_sync & ready_sync;
          if (!pwr_req_sync) begin
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (pwr_req_sync) begin
            state            <= ST_ON;
            engine_available <= ready_sync;
          end
          else if (!crossing_busy && halted_sync && out_empty_sync) begin
            state       <= ST_QUIESCE;
            quiesce_req <= 1'b1;
          end
        end

        ST_QUIESCE: begin
          if (pwr_req_sync) begin
            state            <= ST_ON;
            quiesce_req      <= 1'b0;
            engine_available <= ready_sync;
          end
          else if (quiesced_sync) begin
            state <= ST_ISOLATE;
          end
        end

        ST_ISOLATE: begin
          state       <= ST_OFF;
          eng_rst_req <= 1'b1;
          pwr_ack     <= 1'b0;
          quiesce_req <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Clamp enable
  // ==========================================================================

  // hresetn does not reset this flop: the clamps follow the engine reset
  // by eight cycles, and clamps already asserted stay asserted.
  always_ff @(posedge hclk) begin
    if (state == ST_RESET) begin
      iso_pass <= iso_pass & ~settled;
    end
    else if (hresetn && state == ST_WAKE && wake_count == WAKE_LAST) begin
      iso_pass <= 1'b1;
    end
    else if (hresetn && state == ST_QUIESCE && !pwr_req_sync && quiesced_sync) begin
      iso_pass <= 1'b0;
    end
  end

endmodule
