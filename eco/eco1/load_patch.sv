// ----------------------------------------------------------------------------
// load_patch.sv  Gates added to the register block by ECO 1
// ----------------------------------------------------------------------------

// Inputs are pins of the release netlist, as in lane_patch.sv. rdata_d is
// the net that drove xrdata[9] in the release, and rdata_d_eco drives it now.
module yaqui_eco1_load (
  input  logic       clk,
  input  logic       rst_n_q2_qn,
  input  logic       rst_req_qn,
  input  logic       start_qn,
  input  logic       halted_qn,
  input  logic       quiesce_qn,
  input  logic [2:0] clipped_qn,
  input  logic       access_qn,
  input  logic       to_fw_qn,
  input  logic       to_bank0_qn,
  input  logic       to_bank1_qn,
  input  logic       to_prof_qn,
  input  logic       to_rf0_qn,
  input  logic       to_rf1_qn,
  input  logic       to_ag_qn,
  input  logic [3:0] offset_qn,
  input  logic       rdata_d,
  output logic       rdata_d_eco
);

  logic rst;
  logic started;
  logic register_read;
  logic saturated;

  assign rst     = rst_n_q2_qn | ~rst_req_qn;
  assign started = ~start_qn & ~halted_qn & quiesce_qn;

  // Flag
  always_ff @(posedge clk) begin
    if (rst | started) begin
      saturated <= 1'b0;
    end else if (~&clipped_qn) begin
      saturated <= 1'b1;
    end
  end

  // STATUS bit 9 into the read data register
  assign register_read = ~access_qn & to_fw_qn & to_bank0_qn & to_bank1_qn & to_prof_qn & to_rf0_qn & to_rf1_qn & to_ag_qn;

  assign rdata_d_eco = rdata_d | (~rst & register_read & (~offset_qn == 4'd1) & saturated);

endmodule
