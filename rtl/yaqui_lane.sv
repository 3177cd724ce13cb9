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
  logic       m1_negate;
  logic       m1_conjugate;
  logic       m1_read_sel;
  logic [3:0] m1_shift;
  logic       m1_round;

  logic       m2_accumulate;
  logic       m2_clear;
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
      m1_negate     <= 1'b0;
      m1_conjugate  <= 1'b0;
      m1_read_sel   <= 1'b0;
      m1_shift      <= 4'd0;
      m1_round      <= 1'b0;
    end else begin
      m1_accumulate <= r_accumulate;
      m1_clear      <= r_clear;
      m1_write_sel  <= r_write_sel;
      m1_negate     <= r_negate;
      m1_conjugate  <= r_conjugate;
      m1_read_sel   <= r_read_sel;
      m1_shift      <= r_shift;
      m1_round      <= r_round;
    end
  end

  // Product signs
  // I = ii - qq, Q = iq + qi; conjugate: I = ii + qq, Q = qi - iq; negate flips all
  always_ff @(posedge clk) begin
    if (rst) begin
      m2_accumulate <= 1'b0;
      m2_clear      <= 1'b0;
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
      m2_clear      <= m1_clear;
      m2_write_sel  <= m1_write_sel;
      m2_invert_ii  <= m1_negate;
      m2_invert_qq  <= m1_negate ^ ~m1_conjugate;
      m2_invert_iq  <= m1_negate ^ m1_conjugate;
      m2_invert_qi  <= m1_negate;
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
  logic signed [15:0] m1_x_i;
  logic signed [15:0] m1_x_q;
  logic signed [15:0] m1_y_i;
  logic signed [15:0] m1_y_q;

  always_ff @(posedge clk) begin
    if (r_accumulate) begin
      m1_x_i <= x_op[15:0];
      m1_x_q <= x_op[31:16];
      m1_y_i <= y_op[15:0];
      m1_y_q <= y_op[31:16];
    end
  end

  // ==========================================================================
  // M1: products
  // ==========================================================================

  logic signed [31:0] m2_prod_ii;
  logic signed [31:0] m2_prod_qq;
  logic signed [31:0] m2_prod_iq;
  logic signed [31:0] m2_prod_qi;

  always_ff @(posedge clk) begin
    if (m1_accumulate) begin
      m2_prod_ii <= m1_x_i * m1_y_i;
      m2_prod_qq <= m1_x_q * m1_y_q;
      m2_prod_iq <= m1_x_i * m1_y_q;
      m2_prod_qi <= m1_x_q * m1_y_i;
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
    .base     (acc_i[m2_write_sel]),
    .clear    (m2_clear),
    .prod_a   (m2_prod_ii),
    .invert_a (m2_invert_ii),
    .prod_b   (m2_prod_qq),
    .invert_b (m2_invert_qq),
    .sum      (next_i)
  );

  yaqui_lane_acc_sum u_sum_q (
    .base     (acc_q[m2_write_sel]),
    .clear    (m2_clear),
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
