// ----------------------------------------------------------------------------
// yaqui_recip.sv  Radix-4 iterative 32-bit reciprocal
// ----------------------------------------------------------------------------

module yaqui_recip (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] x_spec,
  input  logic        x_valid,
  input  logic        x_recip,
  input  logic [31:0] bus_x0,
  input  logic [31:0] bus_y0,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] result,
  output logic        busy
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic        r_start;
  logic        iterating;
  logic        finishing;
  logic [3:0]  steps_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_start <= 1'b0;
    end else begin
      r_start <= x_valid & x_recip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iterating <= 1'b0;
      finishing <= 1'b0;
    end else begin
      iterating <= r_start | (iterating & (steps_left != 4'd0));
      finishing <= iterating & (steps_left == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (r_start) begin
      steps_left <= 4'd15;
    end else if (iterating) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign busy = r_start | iterating | finishing;

  // ==========================================================================
  // Radix-4 step
  // ==========================================================================

  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [31:0] quotient;

  logic [34:0] partial;
  logic [34:0] single;
  logic [34:0] double;
  logic [34:0] save_sum;
  logic [33:0] save_carry;
  logic [1:0]  digit;
  logic [31:0] next_remainder;

  // A kept trial is below the divisor, so only its sign and low word matter.
  // verilator lint_off UNUSEDSIGNAL
  logic [34:0] trial_1;
  logic [34:0] trial_2;
  logic [34:0] trial_3;
  // verilator lint_on UNUSEDSIGNAL

  // The dividend is all ones, so every step brings in two one bits.
  assign partial = {1'b0, remainder, 2'b11};
  assign single  = {3'b000, divisor};
  assign double  = {2'b00, divisor, 1'b0};

  assign trial_1 = partial - single;
  assign trial_2 = partial - double;

  // partial - 3 divisor = ~(~partial + divisor + 2 divisor), summed in carry-save
  // form so that the third trial costs one adder like the other two
  assign save_sum   = ~partial ^ single ^ double;
  assign save_carry = (~partial[33:0] & single[33:0]) | (~partial[33:0] & double[33:0]) | (single[33:0] & double[33:0]);
  assign trial_3    = ~(save_sum + {save_carry, 1'b0});

  always_comb begin
    if (!trial_3[34]) begin
      digit          = 2'd3;
      next_remainder = trial_3[31:0];
    end else if (!trial_2[34]) begin
      digit          = 2'd2;
      next_remainder = trial_2[31:0];
    end else if (!trial_1[34]) begin
      digit          = 2'd1;
      next_remainder = trial_1[31:0];
    end else begin
      digit          = 2'd0;
      next_remainder = partial[31:0];
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (r_start) begin
      divisor <= bus_x0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_start) begin
      remainder <= 32'd0;
    end else if (iterating) begin
      remainder <= next_remainder;
      quotient  <= {quotient[29:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 32'd0;
    end else if (finishing) begin
      result <= quotient;
    end
  end

endmodule
