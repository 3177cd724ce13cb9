// ============================================================================
// powerdown_tb.sv  Power-down and wake of the engine, RTL or netlist
// ============================================================================

`timescale 1ns/1ps

module powerdown_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_PWR     = 16'h0004;
  localparam logic [15:0] ADDR_IRQEN   = 16'h000C;
  localparam logic [15:0] ADDR_CTRL    = 16'h0040;
  localparam logic [15:0] ADDR_STATUS  = 16'h0044;
  localparam logic [15:0] ADDR_CYCLES  = 16'h0058;
  localparam logic [15:0] ADDR_ERROR   = 16'h0050;
  localparam logic [15:0] ADDR_FW      = 16'h1000;
  localparam logic [15:0] ADDR_BANK0   = 16'h2000;
  localparam logic [15:0] ADDR_TABLES  = 16'h4000;
  localparam logic [31:0] ID_VALUE     = 32'h5942_5045;

  localparam logic [31:0] PWR_OFF      = 32'h0000_0018;
  localparam logic [31:0] PWR_ON       = 32'h0000_0063;
  localparam logic [31:0] PWR_MASK     = 32'h0000_007F;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_WRITE_ERR = 8'h03;
  localparam logic [7:0] OP_READ_ERR  = 8'h04;
  localparam logic [7:0] OP_IN_BEAT   = 8'h05;
  localparam logic [7:0] OP_OUT_BEAT  = 8'h06;
  localparam logic [7:0] OP_RUN       = 8'h07;
  localparam logic [7:0] OP_FIGURE    = 8'h08;
  localparam logic [7:0] OP_WAIT      = 8'h09;
  localparam logic [7:0] OP_MARK      = 8'h0A;

  localparam int CASE_WORDS    = 1 << 16;
  localparam int BUS_TIMEOUT   = 2000;
  localparam int POWER_TIMEOUT = 20000;
  localparam int OFF_CYCLES    = 240;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        pwr_req = 1'b0;
  wire         pwr_ack;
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
    .hsize         (3'b010),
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
    .scan_en       (1'b0),
    .scan_in       (9'h0),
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

  longint hclk_count = 0;
  always @(posedge hclk) hclk_count++;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string phase  = "power-up";
  bit    failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("POWERDOWN FAIL %s (%s, %0t)", reason, phase, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // ==========================================================================
  // Forced and watched nets of this design
  // ==========================================================================

  `include "watch.svh"

  task automatic engine_off();
    `include "force_off.svh"
  endtask

  task automatic engine_on();
    `include "release_off.svh"
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  // Inputs change at the falling edge of hclk and outputs are read there,
  // which is what the next rising edge sees, so no read races the netlist.
  bit data_phase = 1'b0;
  assign hready = data_phase ? hreadyout : 1'b1;

  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output int waits);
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
    hwdata     = write ? wdata : 32'hA5A5_5A5A;
    data_phase = 1'b1;
    waits      = 0;
    forever begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("AHB 0x%04h: hreadyout %b hresp %b", address, hreadyout, hresp));
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        break;
      end
      if (!hresp) waits++;
      if (waits > BUS_TIMEOUT) fail($sformatf("AHB 0x%04h: transfer hangs", address));
      @(negedge hclk);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    ahb(1'b1, address, data, rdata, error, waits);
    if (error) fail($sformatf("AHB write 0x%04h: ERROR where OKAY was expected", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb(1'b0, address, '0, data, error, waits);
    if (error) fail($sformatf("AHB read 0x%04h: ERROR where OKAY was expected", address));
    if ($isunknown(data)) fail($sformatf("AHB read 0x%04h: unknown data %h", address, data));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, expected, mask));
  endtask

  task automatic ahb_refused_at_once(input bit write, input logic [15:0] address);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    ahb(write, address, 32'h0000_0001, rdata, error, waits);
    if (!error || waits != 0)
      fail($sformatf("engine %s 0x%04h: %s after %0d wait states, expected ERROR at once",
                     write ? "write" : "read", address, error ? "ERROR" : "OKAY", waits));
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [64:0] input_queue [$];
  logic [64:0] expected_queue [$];
  int          beats_received = 0;
  bit          offer_taken    = 1'b0;

  // The source and the sink read the ready and valid levels at the falling
  // edge of clk, which the next rising edge acts on.
  always @(negedge clk) begin
    if (offer_taken) void'(input_queue.pop_front());
    if (input_queue.size() > 0) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = input_queue[0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
    end
    offer_taken = s_axis_tvalid && s_axis_tready === 1'b1;
  end

  always @(negedge clk)
    if (hresetn && m_axis_tready) begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid) begin
        if (expected_queue.size() == 0)
          fail($sformatf("output beat %0d not expected: 0x%016h", beats_received, m_axis_tdata));
        else if ({m_axis_tlast, m_axis_tdata} !== expected_queue[0])
          fail($sformatf("output beat %0d: 0x%016h last %b, model 0x%016h last %b", beats_received,
                         m_axis_tdata, m_axis_tlast, expected_queue[0][63:0], expected_queue[0][64]));
        void'(expected_queue.pop_front());
        beats_received++;
      end
    end

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  // Every port from the first release of hresetn. While the engine is off,
  // also every input of an always-on cell except the clamps' engine side,
  // or in the RTL every signal of the strip except the clamps' engine side.
  bit armed      = 1'b0;
  bit off_window = 1'b0;

  wire [140:0] outputs = {irq, hreadyout, hresp, hrdata, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                          m_axis_tdata, pwr_ack, scan_out};

  // Seen to fail on a netlist with the m_axis_tvalid clamp made a buffer,
  // and on a layout with the pwr_ack output buffer moved onto VDD_SW.
  task automatic check_known(input string edge_name);
    if (off_window && $isunknown(outputs))
      fail($sformatf("port unknown with the engine off at %s: irq %b hreadyout %b hresp %b hrdata %h s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdata %h pwr_ack %b scan_out %b",
                     edge_name, irq, hreadyout, hresp, hrdata, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                     m_axis_tdata, pwr_ack, scan_out));
    if (armed && $isunknown({irq, hreadyout, hresp, s_axis_tready, m_axis_tvalid, pwr_ack}))
      fail($sformatf("control port unknown at %s: irq %b hreadyout %b hresp %b s_axis_tready %b m_axis_tvalid %b pwr_ack %b",
                     edge_name, irq, hreadyout, hresp, s_axis_tready, m_axis_tvalid, pwr_ack));
    if (off_window) begin
      int index;
      index = first_unknown_aon_input();
      if (index >= 0)
        fail($sformatf("%s %s unknown with the engine off at %s", WATCHED_KIND, aon_input_name(index), edge_name));
    end
  endtask

  always @(negedge clk)  check_known("a falling clk edge");
  always @(negedge hclk) check_known("a falling hclk edge");

  // ==========================================================================
  // Case interpreter
  // ==========================================================================

  logic [31:0] case_word [CASE_WORDS];
  int          case_checks;

  function automatic int command_length(input logic [7:0] opcode);
    case (opcode)
      OP_END:                           return 1;
      OP_WRITE, OP_WRITE_ERR:           return 3;
      OP_READ, OP_IN_BEAT, OP_OUT_BEAT: return 4;
      OP_READ_ERR, OP_RUN, OP_FIGURE,
      OP_WAIT, OP_MARK:                 return 2;
      default:                          return 0;
    endcase
  endfunction

  task automatic case_load(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail({"case file ", path, " missing"});
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) case_word[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_word);
  endtask

  task automatic run_kernel(input int timeout);
    logic [31:0] status;
    longint      started;
    started = hclk_count;
    ahb_write(ADDR_CTRL, 32'h1);
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[1] && expected_queue.size() == 0) break;
      if (hclk_count - started > timeout)
        fail($sformatf("kernel not done after %0d hclk cycles (STATUS 0x%08h, %0d beats missing)",
                       timeout, status, expected_queue.size()));
    end
  endtask

  task automatic case_execute();
    int          position;
    int          length;
    logic [7:0]  opcode;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    int          waits;

    position    = 0;
    case_checks = 0;
    forever begin
      opcode = case_word[position][31:24];
      length = command_length(opcode);
      if (length == 0 || position >= CASE_WORDS - 4)
        fail($sformatf("case word %0d: unknown command 0x%08h", position, case_word[position]));
      first  = case_word[position + 1];
      second = case_word[position + 2];
      third  = case_word[position + 3];
      case (opcode)
        OP_END: begin
          if (expected_queue.size() != 0) fail($sformatf("%0d output beats never arrived", expected_queue.size()));
          if (case_checks == 0) fail("case checked nothing");
          return;
        end
        OP_WRITE: ahb_write(first[15:0], second);
        OP_READ: begin
          ahb_read(first[15:0], data);
          if ((data & third) !== (second & third))
            fail($sformatf("case word %0d: read 0x%04h gave 0x%08h, model 0x%08h, mask 0x%08h",
                           position, first[15:0], data, second, third));
          case_checks++;
        end
        OP_WRITE_ERR, OP_READ_ERR: begin
          ahb(opcode == OP_WRITE_ERR, first[15:0], second, rdata, error, waits);
          if (!error) fail($sformatf("case word %0d: OKAY where ERROR was expected", position));
          case_checks++;
        end
        OP_IN_BEAT:  input_queue.push_back({third[0], second, first});
        OP_OUT_BEAT: begin
          expected_queue.push_back({third[0], second, first});
          case_checks++;
        end
        OP_RUN:  run_kernel(first);
        OP_WAIT: repeat (first) @(negedge hclk);
        default: ;
      endcase
      position += length;
    end
  endtask

  // ==========================================================================
  // Power sequences
  // ==========================================================================

  task automatic wait_pwr_ack(input logic level);
    int cycles;
    cycles = 0;
    while (pwr_ack !== level) begin
      @(negedge hclk);
      if (++cycles > POWER_TIMEOUT) fail($sformatf("pwr_ack not %b after %0d hclk cycles", level, POWER_TIMEOUT));
    end
  endtask

  task automatic check_engine_reset();
    ahb_expect(ADDR_STATUS, 32'h0000_001A, 32'h0000_01FF);
    ahb_expect(ADDR_CYCLES, 32'h0, '1);
    ahb_expect(ADDR_ERROR,  32'h0, '1);
  endtask

  task automatic wake();
    pwr_req = 1'b1;
    wait_pwr_ack(1'b1);
    ahb_expect(ADDR_PWR, PWR_ON, PWR_MASK);
    ahb_expect(ADDR_ID, ID_VALUE, '1);
    check_engine_reset();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string  path;
    int     known;
    int     index;
    longint started;

    if (!$value$plusargs("case=%s", path)) fail("no case file given");
    case_load(path);

    // power-up as the bench does it
    repeat (20) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    armed   = 1'b1;
    ahb_expect(ADDR_ID, ID_VALUE, '1);
    repeat (40) @(negedge hclk);
    ahb_expect(ADDR_PWR, PWR_OFF, PWR_MASK);
    wake();

    phase = "first run";
    case_execute();
    $display("first run: %0d output beats match the model", beats_received);

    // power-down through the controller
    phase   = "power-down";
    pwr_req = 1'b0;
    wait_pwr_ack(1'b0);
    ahb_expect(ADDR_PWR, PWR_OFF, PWR_MASK);

    // engine off: switched nets forced unknown
    phase      = "engine off";
    off_window = 1'b1;
    engine_off();
    started = hclk_count;
    repeat (20) @(negedge hclk);
    ahb_refused_at_once(1'b0, ADDR_STATUS);
    ahb_refused_at_once(1'b1, ADDR_CTRL);
    ahb_refused_at_once(1'b0, ADDR_BANK0);
    ahb_refused_at_once(1'b1, ADDR_FW);
    ahb_refused_at_once(1'b0, ADDR_TABLES);
    ahb_expect(ADDR_ID, ID_VALUE, '1);
    ahb_expect(ADDR_PWR, PWR_OFF, PWR_MASK);
    ahb_write(ADDR_IRQEN, 32'h7);
    ahb_expect(ADDR_IRQEN, 32'h7, '1);
    ahb_write(ADDR_IRQEN, 32'h0);
    input_queue.push_back({1'b0, 64'h0123_4567_89AB_CDEF});
    while (hclk_count - started < OFF_CYCLES) begin
      @(negedge hclk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || m_axis_tlast !== 1'b0)
        fail($sformatf("stream not clamped: s_axis_tready %b m_axis_tvalid %b m_axis_tdata %h",
                       s_axis_tready, m_axis_tvalid, m_axis_tdata));
    end
    input_queue.delete();

`ifdef POWERDOWN_RTL
    // Only the engine's output ports are forced in the RTL, and its state
    // is left as it was.
    index = first_known_engine_output();
    if (index >= 0) fail($sformatf("%s known with the engine off, the force did not reach it",
                                   engine_output_name(index)));
    $display("engine off for %0d hclk cycles: %0d engine output ports unknown at the strip, engine state not forced (RTL)",
             OFF_CYCLES, ENGINE_OUTPUTS);
`else
    // The forced nets reach every flop's data input, so each state element
    // has loaded an unknown value by now.
    known = known_state_count();
    $display("engine off for %0d hclk cycles: %0d engine state elements unknown, %0d more on a live input",
             OFF_CYCLES, STATE_BITS - known, LIVE_STATE_BITS);
    if (known != 0) fail($sformatf("%0d of %0d engine state elements still known", known, STATE_BITS));
`endif

    // Supply back, then wake. The engine's unknown state stays behind the
    // clamps until the controller releases them, so the off checks end here.
    phase = "wake";
    engine_on();
    repeat (4) @(negedge hclk);
    off_window = 1'b0;
    wake();

    phase = "second run";
    case_execute();
    $display("second run: %0d output beats in all match the model", beats_received);

    repeat (10) @(negedge hclk);
    $display("POWERDOWN PASS off %0d hclk cycles, %0d %ss and every port known, reloaded kernel matches",
             OFF_CYCLES, AON_INPUTS, WATCHED_KIND);
    $finish;
  end

  initial begin
    #(1_000_000.0);
    fail("watchdog after 1 ms");
  end

endmodule
