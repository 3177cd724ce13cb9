// ----------------------------------------------------------------------------
// yaqui_cordic.sv  Pipelined 12-bit CORDIC
// ----------------------------------------------------------------------------

module yaqui_cordic (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] x_spec,
  input  logic        x_valid,
  input  logic [31:0] bus_x0,
  input  logic [31:0] bus_y0,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] result
);

  localparam int STAGES = 6;

  localparam logic [12:0] ANGLE [2 * STAGES] = '{
    13'd512, 13'd302, 13'd160, 13'd81, 13'd41, 13'd20,
    13'd10,  13'd5,   13'd3,   13'd1,  13'd1,  13'd0
  };

  typedef struct packed {
    logic [13:0] x;
    logic [13:0] y;
    logic [12:0] z;
  } vector_t;

  // One micro-rotation. Vectoring steers on the sign of y, rotation on z.
  function automatic vector_t micro_rotate(
    input vector_t         v,
    input logic            vectoring,
    input int              shift,
    input logic     [12:0] angle
  );
    vector_t     next;
    logic        turn_up;
    logic [13:0] x_step;
    logic [13:0] y_step;

    turn_up = vectoring ? v.y[13] : ~v.z[12];
    x_step  = $signed(v.y) >>> shift;
    y_step  = $signed(v.x) >>> shift;

    if (turn_up) begin
      next.x = v.x - x_step;
      next.y = v.y + y_step;
      next.z = v.z - angle;
    end else begin
      next.x = v.x + x_step;
      next.y = v.y - y_step;
      next.z = v.z + angle;
    end
    return next;
  endfunction

  // ==========================================================================
  // Control and operands
  // ==========================================================================

  logic        r_start;
  logic        r_vectoring;

  logic        m1_start;
  logic        m1_vectoring;
  logic [11:0] m1_x;
  logic [11:0] m1_y;
  logic [11:0] m1_angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_start <= 1'b0;
    end else begin
      r_start <= x_valid & x_spec[0];
    end
  end

  always_ff @(posedge clk) begin
    r_vectoring <= x_spec[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_start <= 1'b0;
    end else begin
      m1_start <= r_start;
    end
  end

  // Operands load only on a start, so the pipeline stays quiet while the
  // buses carry MAC traffic.
  always_ff @(posedge clk) begin
    if (r_start) begin
      m1_vectoring <= r_vectoring;
      m1_x         <= bus_x0[15:4];
      m1_y         <= bus_x0[31:20];
      m1_angle     <= bus_y0[15:4];
    end
  end

  // ==========================================================================
  // Pre-rotation
  // ==========================================================================

  logic        flip;
  logic [13:0] wide_x;
  logic [13:0] wide_y;
  vector_t     initial_vector;

  assign flip   = m1_vectoring ? m1_x[11] : m1_angle[11] ^ m1_angle[10];
  assign wide_x = {{2{m1_x[11]}}, m1_x};
  assign wide_y = {{2{m1_y[11]}}, m1_y};

  always_comb begin
    initial_vector.x = flip ? -wide_x : wide_x;
    initial_vector.y = flip ? -wide_y : wide_y;

    if (m1_vectoring) begin
      initial_vector.z = flip ? 13'd2048 : 13'd0;
    end else if (flip) begin
      initial_vector.z = {{2{~m1_angle[11]}}, m1_angle[10:0]};
    end else begin
      initial_vector.z = {m1_angle[11], m1_angle};
    end
  end

  // ==========================================================================
  // Iterations, two per stage
  // ==========================================================================

  logic    stage_start     [STAGES];
  logic    stage_vectoring [STAGES];
  vector_t stage_in        [STAGES];
  vector_t stage_out       [STAGES];

  logic    pipe_start      [1:STAGES-1];
  logic    pipe_vectoring  [1:STAGES-1];
  vector_t pipe_vector     [1:STAGES-1];

  assign stage_start[0]     = m1_start;
  assign stage_vectoring[0] = m1_vectoring;
  assign stage_in[0]        = initial_vector;

  for (genvar s = 1; s < STAGES; s++) begin : g_pipe
    assign stage_start[s]     = pipe_start[s];
    assign stage_vectoring[s] = pipe_vectoring[s];
    assign stage_in[s]        = pipe_vector[s];
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    vector_t middle;

    assign middle       = micro_rotate(stage_in[s], stage_vectoring[s], 2 * s, ANGLE[2 * s]);
    assign stage_out[s] = micro_rotate(middle, stage_vectoring[s], 2 * s + 1, ANGLE[2 * s + 1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < STAGES; s++) begin
        pipe_start[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < STAGES; s++) begin
        pipe_start[s] <= stage_start[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < STAGES; s++) begin
      pipe_vectoring[s] <= stage_vectoring[s-1];
      pipe_vector[s]    <= stage_out[s-1];
    end
  end

  // ==========================================================================
  // Scaling and result
  // ==========================================================================

  vector_t     final_vector;
  logic [15:0] scaled_x;
  logic [15:0] scaled_y;
  logic [15:0] scaled_angle;

  assign final_vector = stage_out[STAGES-1];

  // x16 with saturation: in range when bits [13:11] agree
  assign scaled_x     = (final_vector.x[13:11] == {3{final_vector.x[13]}}) ? {final_vector.x[11:0], 4'd0}
                      : final_vector.x[13] ? 16'h8000 : 16'h7fff;
  assign scaled_y     = (final_vector.y[13:11] == {3{final_vector.y[13]}}) ? {final_vector.y[11:0], 4'd0}
                      : final_vector.y[13] ? 16'h8000 : 16'h7fff;
  assign scaled_angle = {final_vector.z[11:0], 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= 32'd0;
    end else if (stage_start[STAGES-1]) begin
      result <= {stage_vectoring[STAGES-1] ? scaled_angle : scaled_y, scaled_x};
    end
  end

endmodule
