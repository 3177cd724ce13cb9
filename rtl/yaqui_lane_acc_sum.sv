// ----------------------------------------------------------------------------
// yaqui_lane_acc_sum.sv  Accumulator plus two signed products
// ----------------------------------------------------------------------------

module yaqui_lane_acc_sum (
  input  logic [39:0] base_0,
  input  logic [39:0] base_1,
  input  logic        take_0,
  input  logic        take_1,
  input  logic [31:0] prod_a,
  input  logic        invert_a,
  input  logic [31:0] prod_b,
  input  logic        invert_b,
  output logic [39:0] sum
);

  logic [39:0] row_base;
  logic [39:0] row_a;
  logic [39:0] row_b;

  // A negated product arrives as its complement, and its missing one is
  // added here. A clear selects neither accumulator. The whole sum is one
  // expression, so that synthesis builds one adder tree with a carry
  // network sized to the loop's timing.
  assign row_base = ({40{take_0}} & base_0) | ({40{take_1}} & base_1);
  assign row_a    = {{8{prod_a[31]}}, prod_a};
  assign row_b    = {{8{prod_b[31]}}, prod_b};

  assign sum = row_base + row_a + row_b + {39'd0, invert_a} + {39'd0, invert_b};

endmodule
