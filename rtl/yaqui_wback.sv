// ----------------------------------------------------------------------------
// yaqui_wback.sv  Write-back crossbar and hold register
// ----------------------------------------------------------------------------

module yaqui_wback #(
  parameter int MAC_LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [20:0] x_wb,
  input  logic        x_wb_valid,
  input  logic [8:0]  x_wb_addr,
  input  logic        x_wb_push,
  input  logic        x_wb_tlast,
  input  logic [95:0] lane_result,
  input  logic [31:0] cordic_result,
  input  logic [31:0] recip_result,
  input  logic [31:0] cmp_value,
  input  logic [15:0] cmp_index,
  output logic [1:0]  bank_wr_en,
  output logic [8:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic [1:0]  rf_wr_en,
  output logic [4:0]  rf_wr_addr,
  output logic [31:0] rf_wr_data,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last,
  output logic        write_done
);

  // X, R, M1, M2, M3: the last register holds the entry acting in W
  localparam int STAGES = 5;

  typedef struct packed {
    logic [1:0] bank_write;
    logic [1:0] rf_write;
    logic       push;
    logic       hold_load;
  } action_t;

  typedef struct packed {
    logic [2:0] src_low;
    logic [2:0] src_high;
    logic [2:0] src_rf;
    logic [2:0] src_hold;
    logic [8:0] addr;
    logic       tlast;
  } operand_t;

  // ==========================================================================
  // Entry decode at X
  // ==========================================================================

  action_t  x_action;
  operand_t x_operand;

  assign x_action.bank_write = {x_wb[2:0] == 3'd2, x_wb[2:0] == 3'd1} & {2{x_wb_valid}};
  assign x_action.rf_write   = {x_wb[2:0] == 3'd4, x_wb[2:0] == 3'd3} & {2{x_wb_valid}};
  assign x_action.push       = x_wb_push & x_wb_valid;
  assign x_action.hold_load  = x_wb[12] & x_wb_valid;

  assign x_operand.src_low   = x_wb[5:3];
  assign x_operand.src_high  = x_wb[8:6];
  assign x_operand.src_rf    = x_wb[11:9];
  assign x_operand.src_hold  = x_wb[15:13];
  assign x_operand.addr      = x_wb_addr;
  assign x_operand.tlast     = x_wb_tlast;

  // ==========================================================================
  // Delay to W
  // ==========================================================================

  action_t  action  [STAGES];
  operand_t operand [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        action[s] <= '0;
      end
    end else begin
      action[0] <= x_action;
      for (int s = 1; s < STAGES; s++) begin
        action[s] <= action[s-1];
      end
    end
  end

  // Operand fields act only under their action flags and go without reset
  always_ff @(posedge clk) begin
    operand[0] <= x_operand;
    for (int s = 1; s < STAGES; s++) begin
      operand[s] <= operand[s-1];
    end
  end

  action_t  w_action;
  operand_t w_operand;

  assign w_action  = action[STAGES-1];
  assign w_operand = operand[STAGES-1];

  // ==========================================================================
  // Source selection in W
  // ==========================================================================

  logic [31:0] hold;
  logic [31:0] source [8];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      source[l] = (l < MAC_LANES) ? lane_result[32*l +: 32] : '0;
    end
    source[3] = cordic_result;
    source[4] = recip_result;
    source[5] = cmp_value;
    source[6] = {16'd0, cmp_index};
    source[7] = hold;
  end

  logic [63:0] data_word;

  assign data_word = {source[w_operand.src_high], source[w_operand.src_low]};

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign bank_wr_en   = w_action.bank_write;
  assign bank_wr_addr = w_operand.addr;
  assign bank_wr_data = data_word;

  assign rf_wr_en     = w_action.rf_write;
  assign rf_wr_addr   = w_operand.addr[4:0];
  assign rf_wr_data   = source[w_operand.src_rf];

  assign push         = w_action.push;
  assign push_data    = data_word;
  assign push_last    = w_operand.tlast;

  assign write_done   = |w_action.bank_write | |w_action.rf_write | w_action.push;

  // ==========================================================================
  // Hold register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else if (w_action.hold_load) begin
      hold <= source[w_operand.src_hold];
    end
  end

endmodule
