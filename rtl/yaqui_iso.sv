// ----------------------------------------------------------------------------
// yaqui_iso.sv  Clamps on every engine output
// ----------------------------------------------------------------------------

module yaqui_iso (
  input  logic        pass,

  // Engine side, unclamped
  input  logic        e_s_axis_tready,
  input  logic [63:0] e_m_axis_tdata,
  input  logic        e_m_axis_tvalid,
  input  logic        e_m_axis_tlast,
  input  logic        e_xack,
  input  logic        e_xerr,
  input  logic [31:0] e_xrdata,
  input  logic        e_halted,
  input  logic        e_out_empty,
  input  logic        e_quiesced,
  input  logic        e_ready,
  input  logic        e_error,
  input  logic        e_event,
  input  logic [7:0]  e_scan_out,

  // Clamped
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        xack,
  output logic        xerr,
  output logic [31:0] xrdata,
  output logic        st_halted,
  output logic        st_out_empty,
  output logic        st_quiesced,
  output logic        st_ready,
  output logic        st_error,
  output logic        st_event,
  output logic [7:0]  scan_out
);

  // Streams
  yaqui_clamp #(
    .WIDTH (66)
  ) u_clamp_m_axis (
    .pass (pass),
    .d    ({e_m_axis_tlast, e_m_axis_tvalid, e_m_axis_tdata}),
    .q    ({m_axis_tlast, m_axis_tvalid, m_axis_tdata})
  );

  yaqui_clamp #(
    .WIDTH (1)
  ) u_clamp_s_axis (
    .pass (pass),
    .d    (e_s_axis_tready),
    .q    (s_axis_tready)
  );

  // Crossing response
  yaqui_clamp #(
    .WIDTH (34)
  ) u_clamp_crossing (
    .pass (pass),
    .d    ({e_xack, e_xerr, e_xrdata}),
    .q    ({xack, xerr, xrdata})
  );

  // Status levels and event toggle
  yaqui_clamp #(
    .WIDTH (6)
  ) u_clamp_status (
    .pass (pass),
    .d    ({e_event, e_error, e_ready, e_quiesced, e_out_empty, e_halted}),
    .q    ({st_event, st_error, st_ready, st_quiesced, st_out_empty, st_halted})
  );

  // Scan chain outputs
  yaqui_clamp #(
    .WIDTH (8)
  ) u_clamp_scan (
    .pass (pass),
    .d    (e_scan_out),
    .q    (scan_out)
  );

endmodule
