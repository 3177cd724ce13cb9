// ----------------------------------------------------------------------------
// yaqui_bpe.sv  Yaqui-BPE block top
// ----------------------------------------------------------------------------

module yaqui_bpe #(
  parameter int MAC_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        irq,
  input  logic        pwr_req,
  output logic        pwr_ack,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Strip to engine
  logic        eng_rst_req;
  logic        quiesce_req;
  logic        xreq;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic        xwrite;

  // Engine to strip, before the clamps
  logic        e_xack;
  logic        e_xerr;
  logic [31:0] e_xrdata;
  logic        e_halted;
  logic        e_out_empty;
  logic        e_quiesced;
  logic        e_ready;
  logic        e_error;
  logic        e_event;
  logic [7:0]  e_scan_out;
  logic        e_s_axis_tready;
  logic [63:0] e_m_axis_tdata;
  logic        e_m_axis_tvalid;
  logic        e_m_axis_tlast;

  // Always-on strip
  yaqui_aon u_aon (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .scan_en         (scan_en),
    .scan_in_strip   (scan_in[8]),
    .scan_out        (scan_out),
    .eng_rst_req     (eng_rst_req),
    .quiesce_req     (quiesce_req),
    .xreq            (xreq),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xwrite          (xwrite),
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
    .e_s_axis_tready (e_s_axis_tready),
    .e_m_axis_tdata  (e_m_axis_tdata),
    .e_m_axis_tvalid (e_m_axis_tvalid),
    .e_m_axis_tlast  (e_m_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast)
  );

  // Switched engine
  yaqui_engine #(
    .MAC_LANES (MAC_LANES)
  ) u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .eng_rst_req   (eng_rst_req),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (e_s_axis_tready),
    .m_axis_tdata  (e_m_axis_tdata),
    .m_axis_tvalid (e_m_axis_tvalid),
    .m_axis_tlast  (e_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .xreq          (xreq),
    .xaddr         (xaddr),
    .xwdata        (xwdata),
    .xwrite        (xwrite),
    .xack          (e_xack),
    .xerr          (e_xerr),
    .xrdata        (e_xrdata),
    .quiesce_req   (quiesce_req),
    .st_halted     (e_halted),
    .st_out_empty  (e_out_empty),
    .st_quiesced   (e_quiesced),
    .st_ready      (e_ready),
    .st_error      (e_error),
    .st_event      (e_event),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (e_scan_out)
  );

endmodule
