// ----------------------------------------------------------------------------
// yaqui_opnd.sv  Operand crossbar for buses X and Y
// ----------------------------------------------------------------------------

module yaqui_opnd #(
  parameter int MAC_LANES = 3
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [27:0]   x_opnd,
  input  logic [127:0]  bank0_data,
  input  logic [127:0]  bank1_data,
  input  logic [31:0]   rf0_a,
  input  logic [31:0]   rf0_b,
  input  logic [31:0]   rf1_a,
  input  logic [31:0]   rf1_b,
  input  logic [63:0]   stream_beat,
  output logic [95:0]   lane_x,
  output logic [95:0]   lane_y,
  output logic [31:0]   bus_x0,
  output logic [31:0]   bus_y0
);

  localparam logic [2:0]  SRC_BANK0  = 3'd1;
  localparam logic [2:0]  SRC_BANK1  = 3'd2;
  localparam logic [2:0]  SRC_RFILE  = 3'd3;
  localparam logic [2:0]  SRC_STREAM = 3'd4;
  localparam logic [2:0]  SRC_HALF   = 3'd5;
  localparam logic [31:0] HALF       = 32'h0000_4000;

  // ==========================================================================
  // Select registers
  // ==========================================================================

  logic [2:0] r_src_x;
  logic [2:0] r_src_y;
  logic [1:0] r_lane_sel [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      r_src_x       <= 3'd0;
      r_src_y       <= 3'd0;
      r_lane_sel[0] <= 2'd0;
      r_lane_sel[1] <= 2'd0;
      r_lane_sel[2] <= 2'd0;
    end else begin
      r_src_x       <= x_opnd[8:6];
      r_src_y       <= x_opnd[11:9];
      r_lane_sel[0] <= x_opnd[13:12];
      r_lane_sel[1] <= x_opnd[15:14];
      r_lane_sel[2] <= x_opnd[17:16];
    end
  end

  // ==========================================================================
  // Bus slots
  // ==========================================================================

  // Sources as four slots each; an idle bank, array or stream already gives
  // zero, so no read flag is needed here.
  logic [31:0] bank0_slot  [4];
  logic [31:0] bank1_slot  [4];
  logic [31:0] rfile_slot  [4];
  logic [31:0] stream_slot [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bank0_slot[s] = bank0_data[32*s +: 32];
      bank1_slot[s] = bank1_data[32*s +: 32];
    end
    rfile_slot[0]  = rf0_a;
    rfile_slot[1]  = rf0_b;
    rfile_slot[2]  = rf1_a;
    rfile_slot[3]  = rf1_b;
    stream_slot[0] = stream_beat[31:0];
    stream_slot[1] = stream_beat[63:32];
    stream_slot[2] = '0;
    stream_slot[3] = '0;
  end

  // AND-OR selection keeps the bus one gate pair deep behind the macros
  logic [31:0] bus_x [4];
  logic [31:0] bus_y [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bus_x[s] = ({32{r_src_x == SRC_BANK0}}  & bank0_slot[s])
               | ({32{r_src_x == SRC_BANK1}}  & bank1_slot[s])
               | ({32{r_src_x == SRC_RFILE}}  & rfile_slot[s])
               | ({32{r_src_x == SRC_STREAM}} & stream_slot[s])
               | ({32{r_src_x == SRC_HALF}}   & HALF);
      bus_y[s] = ({32{r_src_y == SRC_BANK0}}  & bank0_slot[s])
               | ({32{r_src_y == SRC_BANK1}}  & bank1_slot[s])
               | ({32{r_src_y == SRC_RFILE}}  & rfile_slot[s])
               | ({32{r_src_y == SRC_STREAM}} & stream_slot[s])
               | ({32{r_src_y == SRC_HALF}}   & HALF);
    end
  end

  assign bus_x0 = bus_x[0];
  assign bus_y0 = bus_y[0];

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  for (genvar l = 0; l < 3; l++) begin : g_lane
    if (l < MAC_LANES) begin : g_built
      logic [31:0] x_operand;

      always_comb begin
        case (r_lane_sel[l])
          2'd0:    x_operand = bus_x[l];
          2'd1:    x_operand = bus_x[0];
          2'd2:    x_operand = bus_x[1];
          default: x_operand = bus_x[2];
        endcase
      end

      assign lane_x[32*l +: 32] = x_operand;
      assign lane_y[32*l +: 32] = bus_y[l];
    end else begin : g_absent
      assign lane_x[32*l +: 32] = '0;
      assign lane_y[32*l +: 32] = '0;
    end
  end

endmodule
