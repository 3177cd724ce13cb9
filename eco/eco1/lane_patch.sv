// ----------------------------------------------------------------------------
// lane_patch.sv  Gates added to one MAC lane by ECO 1
// ----------------------------------------------------------------------------

// Inputs are pins of the release netlist. A name ending in _qn is the QN pin
// of the register named, since the scan flops have no Q. The registers keep
// the names that synthesis gives the patched RTL.
module yaqui_eco1_lane (
  input  logic        clk,
  input  logic        rst_n_q2_qn,
  input  logic        rst_req_qn,
  input  logic        mac_valid_qn,
  input  logic        mac_enable,
  input  logic [39:0] acc_i0_qn,
  input  logic [39:0] acc_i1_qn,
  input  logic [39:0] acc_q0_qn,
  input  logic [39:0] acc_q1_qn,
  input  logic        read_sel_qn,
  input  logic [3:0]  shift_qn,
  input  logic        round_qn,
  output logic        clipped_qn
);

  logic        rst;
  logic        r_enable;
  logic        m1_enable;
  logic        m2_enable;
  logic        m3_enable;
  logic        clipped;
  logic [39:0] acc_i;
  logic [39:0] acc_q;
  logic        clipped_i;
  logic        clipped_q;

  assign rst = rst_n_q2_qn | ~rst_req_qn;

  // Lane enable, R to M3
  always_ff @(posedge clk) begin
    if (rst) begin
      r_enable  <= 1'b0;
      m1_enable <= 1'b0;
      m2_enable <= 1'b0;
      m3_enable <= 1'b0;
    end else begin
      r_enable  <= ~mac_valid_qn & mac_enable;
      m1_enable <= r_enable;
      m2_enable <= m1_enable;
      m3_enable <= m2_enable;
    end
  end

  // M3 saturation test
  assign acc_i = read_sel_qn ? ~acc_i0_qn : ~acc_i1_qn;
  assign acc_q = read_sel_qn ? ~acc_q0_qn : ~acc_q1_qn;

  yaqui_lane_scale u_scale_i (
    .acc     (acc_i),
    .shift   (~shift_qn),
    .round   (~round_qn),
    .value   (),
    .clipped (clipped_i)
  );

  yaqui_lane_scale u_scale_q (
    .acc     (acc_q),
    .shift   (~shift_qn),
    .round   (~round_qn),
    .value   (),
    .clipped (clipped_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      clipped <= 1'b0;
    end else begin
      clipped <= m3_enable & (clipped_i | clipped_q);
    end
  end

  assign clipped_qn = ~clipped;

endmodule
