// ============================================================================
// xcheck_tb.sv  Unknown ports after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Every port must be known from this hclk cycle of the reset on. The
  // clamps assert 8 cycles after the controller enters RESET, which comes a
  // cycle or two behind hresetn because of its input flop.
  localparam int SETTLE_CYCLES = 12;
  localparam int IDLE_CYCLES   = 300;
  localparam int BUS_TIMEOUT   = 2000;
  localparam int WAKE_TIMEOUT  = 1000;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_PWR      = 16'h0004;
  localparam logic [15:0] ADDR_IRQ      = 16'h0008;
  localparam logic [15:0] ADDR_IRQEN    = 16'h000C;
  localparam logic [15:0] ADDR_STATUS   = 16'h0044;
  localparam logic [15:0] ADDR_START_PC = 16'h0048;
  localparam logic [15:0] ADDR_CYCLES   = 16'h0058;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  // Inputs start unknown and take their idle values with the reset.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        pwr_req;
  wire         pwr_ack;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  yaqui_bpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hmastlock     (1'b0),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always begin
    #0.508 clk = 1'b1;
    #0.50925 clk = 1'b0;
  end

  initial begin
    #(0.377);
    forever #1.25 hclk = ~hclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  string phase  = "reset";
  bit    armed  = 1'b0;
  bit    failed = 1'b0;
  int    edges  = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s (%s, %0t)", reason, phase, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Seen to fail on a netlist whose irq driver was cut from its flop.
  task automatic check_ports(input string edge_name);
    if (!armed) return;
    edges++;
    if ($isunknown({irq, hreadyout, hresp, hrdata, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                    m_axis_tdata, pwr_ack, scan_out}))
      fail($sformatf("unknown port at %s: irq %b hreadyout %b hresp %b hrdata %h s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdata %h pwr_ack %b scan_out %b",
                     edge_name, irq, hreadyout, hresp, hrdata, s_axis_tready, m_axis_tvalid,
                     m_axis_tlast, m_axis_tdata, pwr_ack, scan_out));
  endtask

  always @(posedge clk)  check_ports("a rising clk edge");
  always @(negedge clk)  check_ports("a falling clk edge");
  always @(posedge hclk) check_ports("a rising hclk edge");
  always @(negedge hclk) check_ports("a falling hclk edge");

  // ==========================================================================
  // AHB master
  // ==========================================================================

  bit data_phase = 1'b0;
  assign hready = data_phase ? hreadyout : 1'b1;

  // Inputs change and outputs are read at the falling edge of hclk.
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    data_phase = 1'b0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;

    @(negedge hclk);
    hsel       = 1'b0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hwdata     = write ? wdata : 32'h0;
    data_phase = 1'b1;
    waits      = 0;
    while (hreadyout !== 1'b1) begin
      if (++waits > BUS_TIMEOUT) fail($sformatf("AHB 0x%04h: transfer hangs", address));
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    bit          error;
    ahb(1'b0, address, '0, data, error);
    if (error || (data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h gave 0x%08h%s, expected 0x%08h under mask 0x%08h",
                     address, data, error ? " with ERROR" : "", expected, mask));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write 0x%04h: ERROR", address));
  endtask

  task automatic register_traffic();
    expect_read(ADDR_ID, 32'h5942_5045, '1);
    expect_read(ADDR_PWR, 32'h0, 32'h0);
    write(ADDR_IRQEN, 32'h5);
    expect_read(ADDR_IRQEN, 32'h5, '1);
    expect_read(ADDR_IRQ, 32'h0, 32'h0);
    write(ADDR_IRQEN, 32'h0);
  endtask

  task automatic engine_traffic();
    write(ADDR_START_PC, 32'h0000_0123);
    expect_read(ADDR_START_PC, 32'h0000_0123, 32'h0000_01FF);
    expect_read(ADDR_STATUS, 32'h0000_001A, 32'h0000_01FF);
    expect_read(ADDR_CYCLES, 32'h0, '1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int waited;

    // unknown inputs for the first cycles, then reset and idle values
    #5;
    rst_n         = 1'b0;
    hresetn       = 1'b0;
    pwr_req       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;

    repeat (SETTLE_CYCLES) @(negedge hclk);
    armed = 1'b1;
    repeat (20 - SETTLE_CYCLES) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    phase = "idle with the engine off";
    repeat (IDLE_CYCLES) @(negedge hclk);
    phase = "strip registers with the engine off";
    register_traffic();

    phase = "wake";
    pwr_req = 1'b1;
    waited  = 0;
    while (pwr_ack !== 1'b1) begin
      @(negedge hclk);
      if (++waited > WAKE_TIMEOUT) fail("pwr_ack not high after pwr_req");
    end

    phase = "idle with the engine on";
    repeat (IDLE_CYCLES) @(negedge hclk);
    phase = "register accesses with the engine on";
    register_traffic();
    engine_traffic();
    phase = "idle after the accesses";
    repeat (IDLE_CYCLES) @(negedge hclk);

    $display("XCHECK PASS every port known from hclk cycle %0d of the reset on, %0d clock edges checked",
             SETTLE_CYCLES, edges);
    $finish;
  end

  initial begin
    #(100_000.0);
    fail("watchdog after 100 us");
  end

endmodule
