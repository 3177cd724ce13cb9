// ----------------------------------------------------------------------------
// yaqui_lane.sv  Complex MAC lane
// ----------------------------------------------------------------------------

module yaqui_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [27:0] x_mac,
  input  logic [31:0] x_op,
  input  logic [31:0] y_op,
  output logic [31:0] result,
  // high in the M2 cycle in which this lane accumulates
  output logic        mac_done
);

  localparam int ACC_WIDTH = 40;

  // ==========================================================================
  // MAC control pipeline
  // ==========================================================================

  logic       r_accumulate;
  logic       r_clear;
  logic       r_write_sel;
  logic       r_negate;
  logic       r_conjugate;
  logic       r_read_sel;
  logic [3:0] r_shift;
  logic       r_round;

  logic       m1_accumulate;
  logic       m1_clear;
  logic       m1_write_sel;
  logic       m1_invert_ii;
  logic       m1_invert_qq;
  logic       m1_invert_iq;
  logic       m1_invert_qi;
  logic       m1_read_sel;
  logic [3:0] m1_shift;
  logic       m1_round;

  logic       m2_accumulate;
  logic       m2_take_0;
  logic       m2_take_1;
  logic       m2_write_sel;
  logic       m2_invert_ii;
  logic       m2_invert_qq;
  logic       m2_invert_iq;
  logic       m2_invert_qi;
  logic       m2_read_sel;
  logic [3:0] m2_shift;
  logic       m2_round;

  logic       m3_read_sel;
  logic [3:0] m3_shift;
  logic       m3_round;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_accumulate <= 1'b0;
      r_clear      <= 1'b0;
      r_write_sel  <= 1'b0;
      r_negate     <= 1'b0;
      r_conjugate  <= 1'b0;
      r_read_sel   <= 1'b0;
      r_shift      <= 4'd0;
      r_round      <= 1'b0;
    end else begin
      r_accumulate <= x_mac[0] & x_mac[11 + LANE];
      r_clear      <= x_mac[1];
      r_write_sel  <= x_mac[2];
      r_negate     <= x_mac[3];
      r_conjugate  <= x_mac[4];
      r_read_sel   <= x_mac[5];
      r_shift      <= x_mac[9:6];
      r_round      <= x_mac[10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_accumulate <= 1'b0;
      m1_clear      <= 1'b0;
      m1_write_sel  <= 1'b0;
      m1_invert_ii  <= 1'b0;
      m1_invert_qq  <= 1'b0;
      m1_invert_iq  <= 1'b0;
      m1_invert_qi  <= 1'b0;
      m1_read_sel   <= 1'b0;
      m1_shift      <= 4'd0;
      m1_round      <= 1'b0;
    end else begin
      m1_accumulate <= r_accumulate;
      m1_clear      <= r_clear;
      m1_write_sel  <= r_write_sel;
      m1_invert_ii  <= r_negate;
      m1_invert_qq  <= r_negate ^ ~r_conjugate;
      m1_invert_iq  <= r_negate ^ r_conjugate;
      m1_invert_qi  <= r_negate;
      m1_read_sel   <= r_read_sel;
      m1_shift      <= r_shift;
      m1_round      <= r_round;
    end
  end

  // Carry-in of the negated products
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_accumulate <= 1'b0;
      m2_take_0     <= 1'b0;
      m2_take_1     <= 1'b0;
      m2_write_sel  <= 1'b0;
      m2_invert_ii  <= 1'b0;
      m2_invert_qq  <= 1'b0;
      m2_invert_iq  <= 1'b0;
      m2_invert_qi  <= 1'b0;
      m2_read_sel   <= 1'b0;
      m2_shift      <= 4'd0;
      m2_round      <= 1'b0;
    end else begin
      m2_accumulate <= m1_accumulate;
      m2_take_0     <= ~m1_clear & ~m1_write_sel;
      m2_take_1     <= ~m1_clear & m1_write_sel;
      m2_write_sel  <= m1_write_sel;
      m2_invert_ii  <= m1_invert_ii;
      m2_invert_qq  <= m1_invert_qq;
      m2_invert_iq  <= m1_invert_iq;
      m2_invert_qi  <= m1_invert_qi;
      m2_read_sel   <= m1_read_sel;
      m2_shift      <= m1_shift;
      m2_round      <= m1_round;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m3_read_sel <= 1'b0;
      m3_shift    <= 4'd0;
      m3_round    <= 1'b0;
    end else begin
      m3_read_sel <= m2_read_sel;
      m3_shift    <= m2_shift;
      m3_round    <= m2_round;
    end
  end

  // ==========================================================================
  // R: operand registers
  // ==========================================================================

  // Operands load only for a slot that accumulates here, so the multipliers
  // stay quiet otherwise.
  // Each multiplier has its own copy of its operands, which halves the fanout
  // of every operand flop.
  logic signed [15:0] m1_x_i_ii;
  logic signed [15:0] m1_y_i_ii;
  logic signed [15:0] m1_x_q_qq;
  logic signed [15:0] m1_y_q_qq;
  logic signed [15:0] m1_x_i_iq;
  logic signed [15:0] m1_y_q_iq;
  logic signed [15:0] m1_x_q_qi;
  logic signed [15:0] m1_y_i_qi;

  always_ff @(posedge clk) begin
    if (r_accumulate) begin
      m1_x_i_ii <= x_op[15:0];
      m1_y_i_ii <= y_op[15:0];
      m1_x_q_qq <= x_op[31:16];
      m1_y_q_qq <= y_op[31:16];
      m1_x_i_iq <= x_op[15:0];
      m1_y_q_iq <= y_op[31:16];
      m1_x_q_qi <= x_op[31:16];
      m1_y_i_qi <= y_op[15:0];
    end
  end

  // ==========================================================================
  // M1: products
  // ==========================================================================

  // I = ii - qq, Q = iq + qi; conjugate: I = ii + qq, Q = qi - iq; negate
  // flips all. Products leave M1 already complemented where negative, to
  // keep the inversion out of the accumulator loop.

  logic signed [31:0] m2_prod_ii;
  logic signed [31:0] m2_prod_qq;
  logic signed [31:0] m2_prod_iq;
  logic signed [31:0] m2_prod_qi;

  logic signed [31:0] m1_prod_ii;
  logic signed [31:0] m1_prod_qq;
  logic signed [31:0] m1_prod_iq;
  logic signed [31:0] m1_prod_qi;

  assign m1_prod_ii = m1_x_i_ii * m1_y_i_ii;
  assign m1_prod_qq = m1_x_q_qq * m1_y_q_qq;
  assign m1_prod_iq = m1_x_i_iq * m1_y_q_iq;
  assign m1_prod_qi = m1_x_q_qi * m1_y_i_qi;

  always_ff @(posedge clk) begin
    if (m1_accumulate) begin
      m2_prod_ii <= m1_prod_ii ^ {32{m1_invert_ii}};
      m2_prod_qq <= m1_prod_qq ^ {32{m1_invert_qq}};
      m2_prod_iq <= m1_prod_iq ^ {32{m1_invert_iq}};
      m2_prod_qi <= m1_prod_qi ^ {32{m1_invert_qi}};
    end
  end

  // ==========================================================================
  // M2: accumulate
  // ==========================================================================

  logic [ACC_WIDTH-1:0] acc_i [2];
  logic [ACC_WIDTH-1:0] acc_q [2];
  logic [ACC_WIDTH-1:0] next_i;
  logic [ACC_WIDTH-1:0] next_q;

  yaqui_lane_acc_sum u_sum_i (
    .base_0   (acc_i[0]),
    .base_1   (acc_i[1]),
    .take_0   (m2_take_0),
    .take_1   (m2_take_1),
    .prod_a   (m2_prod_ii),
    .invert_a (m2_invert_ii),
    .prod_b   (m2_prod_qq),
    .invert_b (m2_invert_qq),
    .sum      (next_i)
  );

  yaqui_lane_acc_sum u_sum_q (
    .base_0   (acc_q[0]),
    .base_1   (acc_q[1]),
    .take_0   (m2_take_0),
    .take_1   (m2_take_1),
    .prod_a   (m2_prod_qi),
    .invert_a (m2_invert_qi),
    .prod_b   (m2_prod_iq),
    .invert_b (m2_invert_iq),
    .sum      (next_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i[0] <= '0;
      acc_i[1] <= '0;
      acc_q[0] <= '0;
      acc_q[1] <= '0;
    end else if (m2_accumulate) begin
      acc_i[m2_write_sel] <= next_i;
      acc_q[m2_write_sel] <= next_q;
    end
  end

  assign mac_done = m2_accumulate;

  // ==========================================================================
  // M3: round, shift, saturate
  // ==========================================================================

  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  yaqui_lane_scale u_scale_i (
    .acc    (acc_i[m3_read_sel]),
    .shift  (m3_shift),
    .round  (m3_round),
    .value  (scaled_i)
  );

  yaqui_lane_scale u_scale_q (
    .acc    (acc_q[m3_read_sel]),
    .shift  (m3_shift),
    .round  (m3_round),
    .value  (scaled_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result <= {scaled_q, scaled_i};
    end
  end

endmodule
