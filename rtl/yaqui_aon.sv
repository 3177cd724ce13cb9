// ----------------------------------------------------------------------------
// yaqui_aon.sv  Always-on strip
// ----------------------------------------------------------------------------

module yaqui_aon (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Power handshake
  input  logic        pwr_req,
  output logic        pwr_ack,

  // Scan
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        scan_in_strip,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out,

  // To the engine
  output logic        eng_rst_req,
  output logic        quiesce_req,
  output logic        xreq,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  output logic        xwrite,

  // From the engine, unclamped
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
  input  logic        e_s_axis_tready,
  input  logic [63:0] e_m_axis_tdata,
  input  logic        e_m_axis_tvalid,
  input  logic        e_m_axis_tlast,

  // Stream ports, clamped
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast
);

  logic        iso_pass;
  logic        engine_available;
  logic        crossing_busy;
  logic [2:0]  psc_state;
  logic        pwr_req_sync;

  logic        xack;
  logic        xerr;
  logic [31:0] xrdata;

  logic        st_halted;
  logic        st_out_empty;
  logic        st_quiesced;
  logic        st_ready;
  logic        st_error;
  logic        st_event;

  logic        halted_sync;
  logic        out_empty_sync;
  logic        quiesced_sync;
  logic        ready_sync;
  logic        error_sync;
  logic        event_sync;

  // ==========================================================================
  // Clamps
  // ==========================================================================

  yaqui_iso u_iso (
    .pass            (iso_pass),
    .e_s_axis_tready (e_s_axis_tready),
    .e_m_axis_tdata  (e_m_axis_tdata),
    .e_m_axis_tvalid (e_m_axis_tvalid),
    .e_m_axis_tlast  (e_m_axis_tlast),
    .e_xack          (e_xack),
    .e_xerr          (e_xerr),
    .e_xrdata        (e_xrdata),
    .e_halted        (e_halted),
    .e_out_empty     (e_out_empty),
    .e_quiesced      (e_quiesced),
    .e_ready         (e_ready),
    .e_error         (e_error),
    .e_event         (e_event),
    .e_scan_out      (e_scan_out),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .xack            (xack),
    .xerr            (xerr),
    .xrdata          (xrdata),
    .st_halted       (st_halted),
    .st_out_empty    (st_out_empty),
    .st_quiesced     (st_quiesced),
    .st_ready        (st_ready),
    .st_error        (st_error),
    .st_event        (st_event),
    .scan_out        (scan_out[7:0])
  );

  // The strip's chain is stitched after placement onto the tail input, and
  // the gate holds scan_out[8] at 0 outside shift
  logic scan_tail;

  assign scan_tail = 1'b0;

  yaqui_clamp #(
    .WIDTH (1)
  ) u_scan_gate (
    .pass (scan_en),
    .d    (scan_tail),
    .q    (scan_out[8])
  );

  // ==========================================================================
  // Status synchronizer
  // ==========================================================================

  yaqui_sync #(
    .WIDTH       (6),
    .RESET_VALUE (6'b000000)
  ) u_status_sync (
    .clk (hclk),
    .rst (~hresetn),
    .d   ({st_event, st_error, st_ready, st_quiesced, st_out_empty, st_halted}),
    .q   ({event_sync, error_sync, ready_sync, quiesced_sync, out_empty_sync, halted_sync})
  );

  // ==========================================================================
  // Power-state controller
  // ==========================================================================

  yaqui_psc u_psc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .pwr_req          (pwr_req),
    .pwr_ack          (pwr_ack),
    .halted_sync      (halted_sync),
    .out_empty_sync   (out_empty_sync),
    .quiesced_sync    (quiesced_sync),
    .ready_sync       (ready_sync),
    .crossing_busy    (crossing_busy),
    .engine_available (engine_available),
    .state            (psc_state),
    .pwr_req_sync     (pwr_req_sync),
    .eng_rst_req      (eng_rst_req),
    .quiesce_req      (quiesce_req),
    .iso_pass         (iso_pass)
  );

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  yaqui_ahb u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .engine_available (engine_available),
    .psc_state        (psc_state),
    .pwr_req_sync     (pwr_req_sync),
    .eng_rst_req      (eng_rst_req),
    .iso_pass         (iso_pass),
    .crossing_busy    (crossing_busy),
    .halted_sync      (halted_sync),
    .error_sync       (error_sync),
    .event_sync       (event_sync),
    .ready_sync       (ready_sync),
    .xreq             (xreq),
    .xaddr            (xaddr),
    .xwdata           (xwdata),
    .xwrite           (xwrite),
    .xack             (xack),
    .xerr             (xerr),
    .xrdata           (xrdata)
  );

endmodule
