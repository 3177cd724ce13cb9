// ----------------------------------------------------------------------------
// yaqui_cmpsel.sv  Compare-select over a stream of elements
// ----------------------------------------------------------------------------

module yaqui_cmpsel (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] x_spec,
  input  logic        x_valid,
  input  logic [31:0] bus_x0,
  input  logic [31:0] bus_y0,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] best_value,
  output logic [15:0] best_index
);

  localparam logic [1:0] OP_MAX_MAGNITUDE = 2'd0;
  localparam logic [1:0] OP_MIN_MAGNITUDE = 2'd1;
  localparam logic [1:0] OP_MAX_SIGNED    = 2'd2;
  localparam logic [1:0] OP_MIN_SIGNED    = 2'd3;

  // |I| + |Q| of a complex word, 17 bits
  function automatic logic [16:0] magnitude(input logic [31:0] word);
    logic [15:0] abs_i;
    logic [15:0] abs_q;

    abs_i = word[15] ? -word[15:0] : word[15:0];
    abs_q = word[31] ? -word[31:16] : word[31:16];
    return {1'b0, abs_i} + {1'b0, abs_q};
  endfunction

  // ==========================================================================
  // Control and operand
  // ==========================================================================

  logic        r_enable;
  logic        r_clear;
  logic [1:0]  r_op;

  logic        m1_enable;
  logic        m1_clear;
  logic [1:0]  m1_op;
  logic [31:0] m1_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_enable  <= 1'b0;
      r_clear   <= 1'b0;
      m1_enable <= 1'b0;
      m1_clear  <= 1'b0;
    end else begin
      r_enable  <= x_valid & x_spec[2];
      r_clear   <= x_valid & x_spec[3];
      m1_enable <= r_enable;
      m1_clear  <= r_clear;
    end
  end

  always_ff @(posedge clk) begin
    r_op <= x_spec[5:4];
  end

  always_ff @(posedge clk) begin
    if (r_enable | r_clear) begin
      m1_op      <= r_op;
      m1_element <= bus_x0;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [16:0] element_magnitude;
  logic [16:0] best_magnitude;
  logic        better;

  assign element_magnitude = magnitude(m1_element);
  assign best_magnitude    = magnitude(best_value);

  always_comb begin
    case (m1_op)
      OP_MAX_MAGNITUDE: better = element_magnitude > best_magnitude;
      OP_MIN_MAGNITUDE: better = element_magnitude < best_magnitude;
      OP_MAX_SIGNED:    better = $signed(m1_element) > $signed(best_value);
      OP_MIN_SIGNED:    better = $signed(m1_element) < $signed(best_value);
    endcase
  end

  // ==========================================================================
  // Best element and count
  // ==========================================================================

  logic [15:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_value <= 32'd0;
      best_index <= 16'd0;
      count      <= 16'd0;
    end else if (m1_clear) begin
      best_value <= m1_element;
      best_index <= 16'd0;
      count      <= 16'd1;
    end else if (m1_enable) begin
      count <= count + 16'd1;
      if (better) begin
        best_value <= m1_element;
        best_index <= count;
      end
    end
  end

endmodule
