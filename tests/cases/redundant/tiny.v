// ----------------------------------------------------------------------------
// tiny.v  Small netlist with redundant faults of each cause
// ----------------------------------------------------------------------------

module redundant_tiny (clk, scan_en, pwr_req, a, b, c, d, si, y1, y2, y3, y4, y5, y6, y7, y8, y9, y10, y11, y12);
 input clk;
 input scan_en;
 input pwr_req;
 input a;
 input b;
 input c;
 input d;
 input si;
 output y1;
 output y2;
 output y3;
 output y4;
 output y5;
 output y6;
 output y7;
 output y8;
 output y9;
 output y10;
 output y11;
 output y12;
 wire na;
 wire na2;
 wire ab;
 wire nac;
 wire bc;
 wire t;
 wire one;
 wire q1;
 wire q2;
 wire a1;
 wire a2;
 wire a3;
 wire a4;
 wire a5;
 wire a6;
 wire a7;
 wire p;
 wire e;

 // joined inputs
 AO32x1_ASAP7_75t_R u_join (.A1(a),
    .A2(b),
    .A3(b),
    .B1(c),
    .B2(d),
    .Y(y1));
 NAND2xp5_ASAP7_75t_R u_nand (.A(d),
    .B(d),
    .Y(y2));

 // reconvergent: a & !a
 INVx1_ASAP7_75t_R u_inv (.A(a),
    .Y(na));
 AO21x1_ASAP7_75t_R u_mask (.A1(a),
    .A2(na),
    .B(c),
    .Y(y3));

 // reconvergent: consensus term at its single load
 AND2x2_ASAP7_75t_R u_ab (.A(a),
    .B(b),
    .Y(ab));
 AND2x2_ASAP7_75t_R u_nac (.A(na),
    .B(c),
    .Y(nac));
 AND2x2_ASAP7_75t_R u_bc (.A(b),
    .B(c),
    .Y(bc));
 OR3x1_ASAP7_75t_R u_or (.A(ab),
    .B(nac),
    .C(bc),
    .Y(y4));

 // reconvergent: blocked at both loads
 AND2x2_ASAP7_75t_R u_t (.A(a),
    .B(b),
    .Y(t));
 INVx1_ASAP7_75t_R u_inv2 (.A(a),
    .Y(na2));
 AND2x2_ASAP7_75t_R u_y5 (.A(t),
    .B(na),
    .Y(y5));
 AND2x2_ASAP7_75t_R u_y6 (.A(t),
    .B(na2),
    .Y(y6));

 // unused output: SN is left open, and CON is !c
 FAx1_ASAP7_75t_R u_fa (.A(a),
    .B(c),
    .CI(c),
    .CON(y7),
    .SN());

 // two flops that capture alike, which a scan load can set apart
 SDFHx1_ASAP7_75t_R u_f1 (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(si),
    .QN(q1));
 SDFHx1_ASAP7_75t_R u_f2 (.CLK(clk),
    .D(a),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 XOR2x2_ASAP7_75t_R u_x (.A(q1),
    .B(q2),
    .Y(y8));

 // tied and held
 TIEHIx1_ASAP7_75t_R u_tie (.H(one));
 OR2x2_ASAP7_75t_R u_tied (.A(one),
    .B(d),
    .Y(y9));
 OR2x2_ASAP7_75t_R u_held (.A(pwr_req),
    .B(c),
    .Y(y10));

 // a & !a seven levels apart, past the cone
 BUFx2_ASAP7_75t_R u_b1 (.A(a),
    .Y(a1));
 BUFx2_ASAP7_75t_R u_b2 (.A(a1),
    .Y(a2));
 BUFx2_ASAP7_75t_R u_b3 (.A(a2),
    .Y(a3));
 BUFx2_ASAP7_75t_R u_b4 (.A(a3),
    .Y(a4));
 BUFx2_ASAP7_75t_R u_b5 (.A(a4),
    .Y(a5));
 BUFx2_ASAP7_75t_R u_b6 (.A(a5),
    .Y(a6));
 BUFx2_ASAP7_75t_R u_b7 (.A(a6),
    .Y(a7));
 AO21x1_ASAP7_75t_R u_far (.A1(a7),
    .A2(na),
    .B(d),
    .Y(y11));

 // reconvergent one cell on: (a | 1) & a & c is a & c
 OR2x2_ASAP7_75t_R u_p (.A(a),
    .B(b),
    .Y(p));
 AND2x2_ASAP7_75t_R u_e (.A(a),
    .B(c),
    .Y(e));
 AND2x2_ASAP7_75t_R u_y12 (.A(p),
    .B(e),
    .Y(y12));
endmodule
