// ----------------------------------------------------------------------------
// tiny_dft.v  Self-test netlist with the test-mode entry
// ----------------------------------------------------------------------------

module tiny_dft (clk, hclk, scan_en, pwr_req, hresetn, rst_n, a, b, c, y, z, t, scan_in, scan_out);
  input clk, hclk, scan_en, pwr_req, hresetn, rst_n, a, b, c;
  output y, z, t;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire na, ab, nac, bc, d0, d1, d2, q0n, q1n, q2n, si2, clk_buf, gclk, se0;
  wire e0, e1, r0n, r1n, iso_n, iso, tie0;
  wire in_reset, scan_low, scan_d, scan_n, scan_q, ready_d, ready_n, ready_q;
  wire enter, keep, mode_d, mode_n, mode_q;

  // y = ab + a'c + bc, whose bc term is the consensus and redundant
  INVx1_ASAP7_75t_R u_na (.A(a), .Y(na));
  AND2x2_ASAP7_75t_R u_ab (.A(a), .B(b), .Y(ab));
  AND2x2_ASAP7_75t_R u_nac (.A(na), .B(c), .Y(nac));
  AND2x2_ASAP7_75t_R u_bc (.A(b), .B(c), .Y(bc));
  OR3x1_ASAP7_75t_R u_or (.A(ab), .B(nac), .C(bc), .Y(y));

  // chain 0 on clk, an inverter between f1 and f2, f2 behind a clock gate
  BUFx2_ASAP7_75t_R u_ckb (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R u_seb (.A(scan_en), .Y(se0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_buf), .D(d0), .SE(se0), .SI(scan_in[0]), .QN(q0n));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk_buf), .D(d1), .SE(se0), .SI(q0n), .QN(q1n));
  INVx1_ASAP7_75t_R u_hold (.A(q1n), .Y(si2));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_buf), .ENA(q0n), .SE(se0), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gclk), .D(d2), .SE(se0), .SI(si2), .QN(q2n));
  BUFx2_ASAP7_75t_R u_so0 (.A(q2n), .Y(scan_out[0]));
  XOR2x1_ASAP7_75t_R u_x0 (.A(a), .B(q2n), .Y(d0));
  NAND2x1_ASAP7_75t_R u_n1 (.A(q0n), .B(y), .Y(d1));
  AO21x1_ASAP7_75t_R u_a2 (.A1(q1n), .A2(iso), .B(c), .Y(d2));

  // chain 1 on hclk
  SDFHx1_ASAP7_75t_L g0 (.CLK(hclk), .D(e0), .SE(scan_en), .SI(scan_in[1]), .QN(r0n));
  SDFHx1_ASAP7_75t_L g1 (.CLK(hclk), .D(e1), .SE(scan_en), .SI(r0n), .QN(r1n));
  BUFx2_ASAP7_75t_R u_so1 (.A(r1n), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R u_e0 (.A(q2n), .B(b), .Y(e0));
  NAND2x1_ASAP7_75t_R u_e1 (.A(r0n), .B(hresetn), .Y(e1));

  // non-scan flop held at 1 by pwr_req, and the gate it keeps open
  DFFHQNx1_ASAP7_75t_L u_ctl (.CLK(hclk), .D(pwr_req), .QN(iso_n));
  INVx1_ASAP7_75t_R u_iso (.A(iso_n), .Y(iso));
  AND2x2_ASAP7_75t_R u_z (.A(r1n), .B(iso), .Y(z));

  // test-mode entry: entry_scan takes scan_en in reset, entry_ready is set
  // by a reset edge with scan_en low after one with it high, and
  // test_mode <= hresetn & (test_mode | entry_ready & ~scan_en)
  INVx1_ASAP7_75t_R u_in_reset (.A(hresetn), .Y(in_reset));
  INVx1_ASAP7_75t_R u_scan_low (.A(scan_en), .Y(scan_low));
  AND2x2_ASAP7_75t_R u_scan_d (.A(in_reset), .B(scan_en), .Y(scan_d));
  DFFHQNx1_ASAP7_75t_L \u_aon/entry_scan_q$_DFF_P_  (.CLK(hclk), .D(scan_d), .QN(scan_n));
  INVx1_ASAP7_75t_R u_scan_q (.A(scan_n), .Y(scan_q));
  AND3x1_ASAP7_75t_R u_ready_d (.A(in_reset), .B(scan_q), .C(scan_low), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_L \u_aon/entry_ready_q$_DFF_P_  (.CLK(hclk), .D(ready_d), .QN(ready_n));
  INVx1_ASAP7_75t_R u_ready_q (.A(ready_n), .Y(ready_q));
  AND2x2_ASAP7_75t_R u_enter (.A(ready_q), .B(scan_low), .Y(enter));
  OR2x2_ASAP7_75t_R u_keep (.A(mode_q), .B(enter), .Y(keep));
  AND2x2_ASAP7_75t_R u_mode_d (.A(hresetn), .B(keep), .Y(mode_d));
  DFFHQNx1_ASAP7_75t_L \u_aon/test_mode_q$_DFF_P_  (.CLK(hclk), .D(mode_d), .QN(mode_n));
  INVx1_ASAP7_75t_R u_mode_q (.A(mode_n), .Y(mode_q));

  // t passes c in test mode only
  AND2x2_ASAP7_75t_R u_t (.A(mode_q), .B(c), .Y(t));

  // spare gate tied low, output open
  TIELOx1_ASAP7_75t_R spare_00_tie (.L(tie0));
  NAND2x1_ASAP7_75t_R spare_00_nand (.A(tie0), .B(tie0), .Y());
endmodule
