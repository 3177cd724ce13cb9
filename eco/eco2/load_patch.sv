// ----------------------------------------------------------------------------
// load_patch.sv  Gates of ECO 2, built from release 1.4's spare cells
// ----------------------------------------------------------------------------

// Inputs are register outputs of release 1.4's netlist (the scan flops give
// QN only) and the nets that drove three D pins there. Each *_d_eco output
// drives that D pin now. The read data register's old next state is taken
// ahead of the inverter that drove its D pin, as rdata_dn, so that the late
// read path gains one gate.
module yaqui_eco2_load (
  input  logic       rst_n_q2_qn,
  input  logic       rst_req_qn,
  input  logic       access_qn,
  input  logic       write_qn,
  input  logic       to_local_qn,
  input  logic       to_fw_qn,
  input  logic       to_bank0_qn,
  input  logic       to_bank1_qn,
  input  logic       to_prof_qn,
  input  logic       to_rf0_qn,
  input  logic       to_rf1_qn,
  input  logic       to_ag_qn,
  input  logic [3:0] offset_qn,
  input  logic       word_2_qn,
  input  logic [2:0] clipped_qn,
  input  logic       saturated_qn,
  input  logic       saturated_d,
  input  logic       rdata_dn,
  input  logic       error_d,
  output logic       saturated_d_eco,
  output logic       rdata_d_eco,
  output logic       error_d_eco
);

  logic running;
  logic error_access;
  logic clear;
  logic clipped;
  logic register_read;

  assign running       = ~rst_n_q2_qn & rst_req_qn;
  assign error_access  = ~access_qn & (~offset_qn == 4'd4);
  assign clear         = error_access & ~write_qn & ~to_local_qn & ~word_2_qn;
  assign clipped       = ~&clipped_qn;
  assign register_read = to_fw_qn & to_bank0_qn & to_bank1_qn & to_prof_qn & to_rf0_qn & to_rf1_qn & to_ag_qn;

  // A clip wins over a clear in the same cycle
  assign saturated_d_eco = saturated_d & (clipped | ~clear);

  // ERROR bit 2 into the read data register
  assign rdata_d_eco = ~rdata_dn | (running & error_access & register_read & ~saturated_qn);

  // The flag joins the error status that crosses into the strip
  assign error_d_eco = error_d | (running & ~saturated_qn);

endmodule
