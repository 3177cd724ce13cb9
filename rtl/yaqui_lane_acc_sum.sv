// ----------------------------------------------------------------------------
// yaqui_lane_acc_sum.sv  Accumulator plus two signed products
// ----------------------------------------------------------------------------

module yaqui_lane_acc_sum (
  input  logic [39:0] base,
  input  logic        clear,
  input  logic [31:0] prod_a,
  input  logic        invert_a,
  input  logic [31:0] prod_b,
  input  logic        invert_b,
  output logic [39:0] sum
);

  logic [39:0] row_base;
  logic [39:0] row_a;
  logic [39:0] row_b;
  logic [39:0] save_sum;
  logic [38:0] save_carry;

  // Rows
  // A negated product is its complement here; the two missing ones enter as
  // bit 0 of the carry row and as the adder's carry in.
  assign row_base = clear ? '0 : base;
  assign row_a    = {{8{prod_a[31]}}, prod_a} ^ {40{invert_a}};
  assign row_b    = {{8{prod_b[31]}}, prod_b} ^ {40{invert_b}};

  // 3:2 compression
  assign save_sum   = row_base ^ row_a ^ row_b;
  assign save_carry = (row_base[38:0] & row_a[38:0])
                    | (row_base[38:0] & row_b[38:0])
                    | (row_a[38:0] & row_b[38:0]);

  // Carry-propagate add
  assign sum = save_sum + {save_carry, invert_a} + {39'd0, invert_b};

endmodule
