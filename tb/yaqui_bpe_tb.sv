// ============================================================================
// yaqui_bpe_tb.sv  Self-checking top-level bench of Yaqui-BPE
// ============================================================================

`timescale 1ns/1ps

// A patched copy of the repository runs this bench from the root, with the
// copy's own cases.
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module yaqui_bpe_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // address map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_PWR        = 16'h0004;
  localparam logic [15:0] ADDR_IRQ        = 16'h0008;
  localparam logic [15:0] ADDR_IRQEN      = 16'h000C;
  localparam logic [15:0] ADDR_CTRL       = 16'h0040;
  localparam logic [15:0] ADDR_STATUS     = 16'h0044;
  localparam logic [15:0] ADDR_START_PC   = 16'h0048;
  localparam logic [15:0] ADDR_PC         = 16'h004C;
  localparam logic [15:0] ADDR_ERROR      = 16'h0050;
  localparam logic [15:0] ADDR_MODE       = 16'h0054;
  localparam logic [15:0] ADDR_CYCLES     = 16'h0058;
  localparam logic [15:0] ADDR_MACS       = 16'h005C;
  localparam logic [15:0] ADDR_FIRST_MAC  = 16'h0060;
  localparam logic [15:0] ADDR_LAST_MAC   = 16'h0064;
  localparam logic [15:0] ADDR_LAST_WRITE = 16'h0068;
  localparam logic [15:0] ADDR_AG_BASE    = 16'h0080;
  localparam logic [15:0] ADDR_FIRMWARE   = 16'h1000;
  localparam logic [15:0] ADDR_BANK0      = 16'h2000;
  localparam logic [15:0] ADDR_BANK1      = 16'h3000;
  localparam logic [15:0] ADDR_TABLES     = 16'h4000;
  localparam logic [15:0] ADDR_ARRAYS     = 16'h5000;

  localparam logic [31:0] ID_VALUE        = 32'h5942_5045;

  // power states
  localparam int STATE_OFF     = 0;
  localparam int STATE_WAKE    = 1;
  localparam int STATE_RELEASE = 2;
  localparam int STATE_ON      = 3;
  localparam int STATE_DRAIN   = 4;
  localparam int STATE_QUIESCE = 5;
  localparam int STATE_ISOLATE = 6;
  localparam int STATE_RESET   = 7;

  // AHB encodings
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'b000;
  localparam logic [2:0] SIZE_HALF    = 3'b001;
  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE  = 3'b011;

  // case opcodes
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

  localparam int CASE_WORDS   = 1 << 18;
  localparam int BATCH_SIZE   = 16;
  localparam int BUS_TIMEOUT  = 2000;
  localparam int WAKE_TIMEOUT = 1000;

  // response expectations
  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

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
  logic        m_axis_tready = 1'b0;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        pwr_req = 1'b0;
  wire         pwr_ack;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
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
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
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

  real clk_period  = 1.01725;
  real hclk_period = 2.5;

  // core clock
  initial begin
    string text;
    real   high;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    if (clk_period < 0.1) clk_period = 1.01725;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(clk_period - high) clk = 1'b0;
    end
  end

  // fabric clock
  // The phase offset is odd so that hclk edges seldom meet clk edges.
  initial begin
    #(0.377);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  longint hclk_count = 0;
  longint clk_count  = 0;
  always @(posedge hclk) hclk_count++;
  always @(posedge clk)  clk_count++;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name = "workload";
  bit    failed    = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0t)", reason, test_name, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Each process draws from its own generator, so that both simulators
  // see the same sequence whatever order they run processes in.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done;
  } transfer_t;

  transfer_t batch [BATCH_SIZE];

  // interconnect: hready follows the slave that owns the data phase
  logic data_phase_dut = 1'b0;
  assign hready = data_phase_dut ? hreadyout : 1'b1;

  always @(posedge hclk)
    if (!hresetn)    data_phase_dut <= 1'b0;
    else if (hready) data_phase_dut <= hsel;

  bit bus_active  = 1'b0;
  int bus_current = -1;
  int bus_waited  = 0;

  task automatic drive_address(input int index);
    hsel   = 1'b1;
    haddr  = batch[index].address;
    htrans = batch[index].trans;
    hwrite = batch[index].write;
    hsize  = batch[index].size;
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    haddr  = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize  = SIZE_WORD;
  endtask

  function automatic transfer_t transfer(input logic write, input logic [15:0] address,
                                         input logic [31:0] wdata, input logic [2:0] size,
                                         input logic [1:0] trans);
    transfer_t t;
    t.write   = write;
    t.address = address;
    t.wdata   = wdata;
    t.size    = size;
    t.trans   = trans;
    t.rdata   = '0;
    t.error   = 1'b0;
    t.waits   = 0;
    t.done    = 1'b0;
    return t;
  endfunction

  // One process drives the bus, so that its code exists once however many
  // accesses the tests make. Callers post a batch with bus_run.
  int bus_count = 0;

  task automatic bus_run(input int count);
    if (bus_active) fail("bench error: AHB master started twice");
    bus_count  = count;
    bus_active = 1'b1;
    wait (!bus_active);
  endtask

  // Runs batch[0..count-1] back to back. Signals change at the falling edge
  // of hclk and are sampled by the slave at the rising edge. A transfer is
  // lost, and left not done, when hresetn falls.
  initial begin : ahb_master
    int issued;
    int following;
    int count;
    bit ready;
    bit response;
    bit error_first;

    forever begin
      wait (bus_active);
      count       = bus_count;
      issued      = 0;
      bus_current = -1;
      error_first = 1'b0;

      @(negedge hclk);
      drive_address(0);
      forever begin
        if (!hresetn) begin
          drive_idle();
          break;
        end

        ready    = hready;
        response = hresp;
        if (bus_current >= 0) begin
          if (ready) begin
            if (response !== error_first)
              fail($sformatf("AHB 0x%04h: ERROR response is not two cycles (hresp %b, first cycle %b)",
                             batch[bus_current].address, response, error_first));
            batch[bus_current].rdata = hrdata;
            batch[bus_current].error = response;
            batch[bus_current].done  = 1'b1;
            error_first = 1'b0;
          end else if (response) begin
            if (error_first)
              fail($sformatf("AHB 0x%04h: hresp high with hreadyout low for two cycles",
                             batch[bus_current].address));
            error_first = 1'b1;
          end else begin
            if (error_first)
              fail($sformatf("AHB 0x%04h: ERROR first cycle not followed by the second",
                             batch[bus_current].address));
            batch[bus_current].waits++;
            bus_waited = batch[bus_current].waits;
            if (batch[bus_current].waits > BUS_TIMEOUT)
              fail($sformatf("AHB 0x%04h: transfer hangs, %0d wait states",
                             batch[bus_current].address, batch[bus_current].waits));
          end
        end

        following = bus_current;
        if (ready) begin
          following = (issued < count) ? issued : -1;
          if (issued < count) issued++;
        end

        @(negedge hclk);
        if (ready) begin
          bus_current = following;
          bus_waited  = 0;
          if (bus_current >= 0 && batch[bus_current].write) hwdata = batch[bus_current].wdata;
          else                                              hwdata = 32'hA5A5_5A5A ^ hclk_count[31:0];
          if (issued < count) drive_address(issued);
          else                drive_idle();
          if (bus_current < 0) break;
        end
      end

      bus_current = -1;
      bus_active  = 1'b0;
    end
  end

  function automatic string response_name(input logic error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  task automatic check_response(input int index, input int expect_response, input bit at_once);
    string what;
    if (batch[index].write) what = "AHB write";
    else                    what = "AHB read";
    what = $sformatf("%s 0x%04h size %0d", what, batch[index].address, batch[index].size);
    if (!batch[index].done) fail({what, ": transfer lost"});
    if (expect_response == EXPECT_OKAY && batch[index].error)
      fail({what, ": ERROR where OKAY was expected"});
    if (expect_response == EXPECT_ERROR && !batch[index].error)
      fail($sformatf("%s: OKAY where ERROR was expected (read data 0x%08h)", what, batch[index].rdata));
    if (at_once && batch[index].waits != 0)
      fail($sformatf("%s: %0d wait states where an answer at once was expected",
                     what, batch[index].waits));
  endtask

  // Single accesses go through one more process, which owns the checks, so
  // that each call site stays a few assignments long.
  bit          access_active   = 1'b0;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [2:0]  access_size;
  logic [1:0]  access_trans;
  int          access_expect;
  bit          access_at_once;
  bit          access_compare;
  logic [31:0] access_expected;
  logic [31:0] access_mask;
  string       access_what;
  logic [31:0] access_rdata;
  logic        access_error;
  int          access_waits;

  initial begin : access_server
    forever begin
      wait (access_active);
      batch[0] = transfer(access_write, access_address, access_wdata, access_size, access_trans);
      bus_run(1);
      check_response(0, access_expect, access_at_once);
      access_rdata = batch[0].rdata;
      access_error = batch[0].error;
      access_waits = batch[0].waits;
      if (!access_write && access_expect == EXPECT_OKAY && $isunknown(access_rdata))
        fail($sformatf("AHB read 0x%04h: unknown data %h", access_address, access_rdata));
      if (access_compare && (access_rdata & access_mask) !== (access_expected & access_mask))
        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                       access_what, access_address, access_rdata, access_expected, access_mask));
      access_active = 1'b0;
    end
  end

  task automatic access_post(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [2:0] size, input logic [1:0] trans,
                             input int expect_response, input bit at_once);
    access_write   = write;
    access_address = address;
    access_wdata   = wdata;
    access_size    = size;
    access_trans   = trans;
    access_expect  = expect_response;
    access_at_once = at_once;
    access_compare = 1'b0;
    access_active  = 1'b1;
    wait (!access_active);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, input logic [1:0] trans,
                        input int expect_response, input bit at_once,
                        output logic [31:0] rdata, output logic error, output int waits);
    access_post(write, address, wdata, size, trans, expect_response, at_once);
    rdata = access_rdata;
    error = access_error;
    waits = access_waits;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    access_post(1'b1, address, data, SIZE_WORD, TRANS_NONSEQ, EXPECT_OKAY, 1'b0);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    access_post(1'b0, address, '0, SIZE_WORD, TRANS_NONSEQ, EXPECT_OKAY, 1'b0);
    data = access_rdata;
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    access_expected = expected;
    access_mask     = mask;
    access_what     = what;
    access_write    = 1'b0;
    access_address  = address;
    access_size     = SIZE_WORD;
    access_trans    = TRANS_NONSEQ;
    access_expect   = EXPECT_OKAY;
    access_at_once  = 1'b0;
    access_compare  = 1'b1;
    access_active   = 1'b1;
    wait (!access_active);
  endtask

  task automatic ahb_refused(input logic write, input logic [15:0] address, input logic [2:0] size,
                             input bit at_once);
    access_post(write, address, 32'h1234_5678, size, TRANS_NONSEQ, EXPECT_ERROR, at_once);
  endtask

  // ==========================================================================
  // Input stream source
  // ==========================================================================

  logic [64:0] input_queue [$];
  int          input_accepted     = 0;
  int          input_gap_percent  = 0;
  int          input_gap_every    = 0;
  int          input_pause_at     = -1;
  int          input_pause_cycles = 0;
  int          input_single_gaps  = 0;
  bit          input_flush        = 1'b0;
  int unsigned input_random       = 32'h1F2E_3D4C;
  bit          input_taken        = 1'b0;
  int          input_idle         = 0;

  always @(posedge clk)
    if (s_axis_tvalid && s_axis_tready) input_taken = 1'b1;

  function automatic int input_gap_before(input int beat);
    int idle;
    idle = 0;
    if (input_gap_percent > 0 && (next_random(input_random) % 100) < input_gap_percent)
      idle = 1 + next_random(input_random) % 3;
    if (input_gap_every > 0 && beat % input_gap_every == 0) idle = 1;
    if (beat == input_pause_at) idle = input_pause_cycles;
    return idle;
  endfunction

  initial begin : input_source
    forever begin
      @(negedge clk);
      if (input_taken) begin
        input_taken = 1'b0;
        if (input_queue.size() > 0) void'(input_queue.pop_front());
        input_accepted++;
        s_axis_tvalid = 1'b0;
        input_idle    = input_gap_before(input_accepted);
        if (input_idle == 1) input_single_gaps++;
      end
      if (input_flush) begin
        input_queue.delete();
        s_axis_tvalid = 1'b0;
        input_flush   = 1'b0;
      end
      if (!s_axis_tvalid) begin
        if (input_idle > 0) input_idle--;
        else if (input_queue.size() > 0) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tdata} = input_queue[0];
        end
      end
      // data is noise while tvalid is low
      if (!s_axis_tvalid) begin
        s_axis_tdata = {next_random(input_random), next_random(input_random)};
        s_axis_tlast = next_random(input_random) % 2;
      end
    end
  end

  // ==========================================================================
  // Output stream sink
  // ==========================================================================

  logic [64:0] expected_queue [$];
  bit          outputs_armed       = 1'b0;
  int          output_received     = 0;
  int          output_stall_percent = 0;
  int          output_pause_at     = -1;
  int          output_pause_cycles = 0;
  bit          output_hold         = 1'b0;
  int unsigned output_random       = 32'h7A6B_5C4D;
  int          output_pause_left   = 0;
  bit          output_paused       = 1'b0;

  initial begin : output_sink
    forever begin
      @(negedge clk);
      if (!output_paused && output_received == output_pause_at) begin
        output_paused     = 1'b1;
        output_pause_left = output_pause_cycles;
      end
      if (output_hold) m_axis_tready = 1'b0;
      else if (output_pause_left > 0) begin
        m_axis_tready = 1'b0;
        output_pause_left--;
      end else
        m_axis_tready = (next_random(output_random) % 100) >= output_stall_percent;
    end
  end

  // judged only once the power-up reset has acted
  always @(posedge clk)
    if (outputs_armed && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (expected_queue.size() == 0)
        fail($sformatf("output beat %0d not expected: data 0x%016h last %b",
                       output_received, m_axis_tdata, m_axis_tlast));
      else if ({m_axis_tlast, m_axis_tdata} !== expected_queue[0])
        fail($sformatf("output beat %0d: data 0x%016h last %b, expected 0x%016h last %b",
                       output_received, m_axis_tdata, m_axis_tlast,
                       expected_queue[0][63:0], expected_queue[0][64]));
      else void'(expected_queue.pop_front());
      output_received++;
    end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit hold_check    = 1'b1;
  bit engine_off    = 1'b0;

  // unknown values after reset
  always @(posedge hclk)
    if (outputs_armed) begin
      if ($isunknown({irq, hreadyout, hresp, pwr_ack}))
        fail($sformatf("unknown value: irq %b hreadyout %b hresp %b pwr_ack %b",
                       irq, hreadyout, hresp, pwr_ack));
      // hrdata carries meaning only where a read ends with OKAY
      if (hreadyout && !hresp && bus_current >= 0 && !batch[bus_current].write &&
          batch[bus_current].trans == TRANS_NONSEQ && $isunknown(hrdata))
        fail($sformatf("unknown value on hrdata (%h) at the end of a read of 0x%04h",
                       hrdata, batch[bus_current].address));
    end

  always @(posedge clk)
    if (outputs_armed) begin
      if ($isunknown({m_axis_tvalid, s_axis_tready, pwr_ack}))
        fail($sformatf("unknown value: m_axis_tvalid %b s_axis_tready %b pwr_ack %b",
                       m_axis_tvalid, s_axis_tready, pwr_ack));
      if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail($sformatf("unknown output beat: data %h last %b", m_axis_tdata, m_axis_tlast));
    end

  // AHB slave idles ready
  always @(posedge hclk)
    if (outputs_armed && hresetn && !data_phase_dut && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB slave outside a data phase: hreadyout %b hresp %b", hreadyout, hresp));

  // stream pins move only at clk rising edges
  realtime clk_edge_time = 0.0;
  always @(posedge clk) clk_edge_time = $realtime;

  logic [66:0] stream_pins = '0;
  always @(m_axis_tvalid or m_axis_tlast or m_axis_tdata or s_axis_tready) begin
    if (outputs_armed && $realtime != clk_edge_time)
      fail($sformatf("stream output changed off a clk edge (last clk edge at %0t): s_axis_tready %b to %b, m_axis_tvalid %b to %b, m_axis_tlast %b to %b, m_axis_tdata %h to %h",
                     clk_edge_time, stream_pins[66], s_axis_tready, stream_pins[65], m_axis_tvalid,
                     stream_pins[64], m_axis_tlast, stream_pins[63:0], m_axis_tdata));
    stream_pins = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata};
  end

  // output beat held until taken
  logic [64:0] held_beat = '0;
  bit          held      = 1'b0;
  always @(posedge clk) begin
    if (outputs_armed && hold_check && held &&
        (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat))
      fail($sformatf("output beat 0x%016h withdrawn or changed before it was taken", held_beat[63:0]));
    held      = m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tdata};
  end

  // no transfer while the engine is held in reset by rst_n
  // The window starts three clk edges after rst_n is first sampled low and
  // ends two edges after it is sampled high, to cover the two-flop pipeline.
  logic [4:0] rst_n_history = '1;
  always @(posedge clk) begin
    rst_n_history = {rst_n_history[3:0], rst_n};
    if (outputs_armed && rst_n_history[4:2] == 3'b000 && (s_axis_tready || m_axis_tvalid))
      fail($sformatf("stream port open in core reset: s_axis_tready %b m_axis_tvalid %b",
                     s_axis_tready, m_axis_tvalid));
  end

  // clamped outputs while the engine is off
  always @(posedge clk)
    if (engine_off && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 ||
                       m_axis_tlast !== 1'b0 || scan_out !== '0 || pwr_ack !== 1'b0))
      fail($sformatf("output not clamped with the engine off: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b data %h scan_out %h pwr_ack %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, scan_out, pwr_ack));

  // power acknowledge edges
  int pwr_ack_falls = 0;
  int pwr_ack_rises = 0;
  always @(pwr_ack)
    if (outputs_armed) begin
      if (pwr_ack === 1'b0) pwr_ack_falls++;
      if (pwr_ack === 1'b1) pwr_ack_rises++;
    end

  // watchdog
  real watchdog_us = 2000.0;
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
  end

  // ==========================================================================
  // Case interpreter
  // ==========================================================================

  logic [31:0] case_word [CASE_WORDS];
  int          counters_relaxed = 0;
  string       case_name;
  int          case_checks;
  logic [8:0]  case_start_pc;

  task automatic case_load(input string name);
    int    handle;
    string path;
    path   = {`CASE_DIR, name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"case file ", path, " missing"});
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) case_word[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_word);
    case_name = name;
  endtask

  function automatic int command_length(input logic [7:0] opcode);
    case (opcode)
      OP_END:                              return 1;
      OP_WRITE, OP_WRITE_ERR:              return 3;
      OP_READ, OP_IN_BEAT, OP_OUT_BEAT:    return 4;
      OP_READ_ERR, OP_RUN, OP_FIGURE,
      OP_WAIT, OP_MARK:                    return 2;
      default:                             return 0;
    endcase
  endfunction

  // Queues the beats between a RUN and the next RUN or END, so that the
  // sink knows every beat before the engine starts. Returns the position
  // of that next RUN or END.
  function automatic int queue_run_beats(input int position);
    logic [7:0] opcode;
    int         length;
    forever begin
      opcode = case_word[position][31:24];
      length = command_length(opcode);
      if (length == 0 || opcode == OP_END || opcode == OP_RUN) return position;
      if (opcode == OP_IN_BEAT)
        input_queue.push_back({case_word[position + 3][0], case_word[position + 2], case_word[position + 1]});
      if (opcode == OP_OUT_BEAT)
        expected_queue.push_back({case_word[position + 3][0], case_word[position + 2], case_word[position + 1]});
      position += length;
    end
  endfunction

  // true when firmware loaded by the case sets a write-back delay above 0
  function automatic bit case_has_write_back_delay();
    int         position;
    logic [7:0] opcode;
    position = 0;
    forever begin
      opcode = case_word[position][31:24];
      if (command_length(opcode) == 0 || opcode == OP_END) return 1'b0;
      if (opcode == OP_WRITE && case_word[position + 1][15:12] == 4'h1 && case_word[position + 1][2] &&
          case_word[position + 2][31:29] == 3'd1 && case_word[position + 2][25:23] != 3'd0)
        return 1'b1;
      position += command_length(opcode);
    end
  endfunction

  function automatic bit stalls_injected();
    return input_gap_percent > 0 || input_gap_every > 0 || input_pause_at >= 0 ||
           output_stall_percent > 0 || output_pause_at >= 0;
  endfunction

  function automatic int count_output_beats();
    int beats;
    beats = 0;
    for (int p = 0; case_word[p][31:24] != OP_END && command_length(case_word[p][31:24]) != 0;
         p += command_length(case_word[p][31:24]))
      if (case_word[p][31:24] == OP_OUT_BEAT) beats++;
    return beats;
  endfunction

  task automatic check_case_address(input logic [31:0] address, input int position);
    if (address[31:16] != 16'h0)
      fail($sformatf("case %s word %0d: address 0x%08h beyond the map", case_name, position, address));
  endtask

  task automatic wait_halted(input int timeout, input string what);
    logic [31:0] status;
    longint      started;
    started = hclk_count;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b10) break;
      if (hclk_count - started > timeout)
        fail($sformatf("%s: engine not halted after %0d hclk cycles (STATUS 0x%08h)", what, timeout, status));
    end
  endtask

  task automatic run_kernel(input int timeout);
    longint      started;
    logic [31:0] status;
    started = hclk_count;
    ahb_write(ADDR_CTRL, 32'h1);
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (status[1] && expected_queue.size() == 0) break;
      if (hclk_count - started > timeout)
        fail($sformatf("case %s: RUN not done after %0d hclk cycles (STATUS 0x%08h, %0d output beats missing, %0d input beats unsent)",
                       case_name, timeout, status, expected_queue.size(), input_queue.size()));
    end
  endtask

  task automatic print_figure(input int id);
    logic [31:0] macs;
    logic [31:0] first;
    logic [31:0] last;
    case (id)
      1: begin
        ahb_read(ADDR_LAST_WRITE, last);
        $display("FIGURE matmul_cycles %0d", last + 1);
      end
      2: begin
        ahb_read(ADDR_MACS, macs);
        ahb_read(ADDR_FIRST_MAC, first);
        ahb_read(ADDR_LAST_MAC, last);
        if (last < first || macs == 0)
          fail($sformatf("MAC counters inconsistent: MACS %0d FIRST_MAC %0d LAST_MAC %0d", macs, first, last));
        $display("FIGURE cmacs_per_cycle %0.3f", real'(macs) / real'(last - first + 1));
      end
      default: fail($sformatf("case %s: unknown FIGURE id %0d", case_name, id));
    endcase
  endtask

  // Executes the loaded case from its start. With stop_at_run the task
  // starts the first RUN and returns at once, leaving the kernel running.
  // Like the bus, the interpreter is one process that callers hand work to.
  bit case_active = 1'b0;
  bit case_stop   = 1'b0;

  task automatic case_execute(input bit stop_at_run);
    case_stop   = stop_at_run;
    case_active = 1'b1;
    wait (!case_active);
  endtask

  initial begin : case_interpreter
    forever begin
      wait (case_active);
      case_body(case_stop);
      case_active = 1'b0;
    end
  end

  task automatic case_body(input bit stop_at_run);
    int          position;
    int          queued_until;
    int          length;
    logic [7:0]  opcode;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] data;

    position      = 0;
    queued_until  = 0;
    case_checks   = 0;
    case_start_pc = '0;
    forever begin
      if (position >= CASE_WORDS - 4) fail($sformatf("case %s runs past its end", case_name));
      opcode = case_word[position][31:24];
      length = command_length(opcode);
      if (length == 0)
        fail($sformatf("case %s word %0d: unknown command 0x%08h (or no END)",
                       case_name, position, case_word[position]));
      first  = case_word[position + 1];
      second = case_word[position + 2];
      third  = case_word[position + 3];

      case (opcode)
        OP_END: begin
          if (expected_queue.size() != 0)
            fail($sformatf("case %s: %0d output beats never arrived", case_name, expected_queue.size()));
          if (case_checks == 0) fail($sformatf("case %s checks nothing", case_name));
          return;
        end
        OP_WRITE: begin
          check_case_address(first, position);
          ahb_write(first[15:0], second);
          if (first[15:0] == ADDR_START_PC) case_start_pc = second[8:0];
        end
        OP_READ: begin
          check_case_address(first, position);
          ahb_read(first[15:0], data);
          // Stalls only delay issue, so under injected stalls the cycle
          // counters can only exceed the stall-free values of the model.
          if (stalls_injected() && first[15:0] inside {ADDR_CYCLES, ADDR_FIRST_MAC, ADDR_LAST_MAC, ADDR_LAST_WRITE}) begin
            if ((data & third) < (second & third))
              fail($sformatf("case %s word %0d: counter 0x%04h is %0d under stalls, below the stall-free %0d",
                             case_name, position, first[15:0], data & third, second & third));
            counters_relaxed++;
          end else if ((data & third) !== (second & third))
            fail($sformatf("case %s word %0d: read 0x%04h gave 0x%08h, model 0x%08h, mask 0x%08h",
                           case_name, position, first[15:0], data, second, third));
          case_checks++;
        end
        OP_WRITE_ERR: begin
          check_case_address(first, position);
          batch[0] = transfer(1'b1, first[15:0], second, SIZE_WORD, TRANS_NONSEQ);
          bus_run(1);
          check_response(0, EXPECT_ERROR, 1'b0);
          case_checks++;
        end
        OP_READ_ERR: begin
          check_case_address(first, position);
          batch[0] = transfer(1'b0, first[15:0], '0, SIZE_WORD, TRANS_NONSEQ);
          bus_run(1);
          check_response(0, EXPECT_ERROR, 1'b0);
          case_checks++;
        end
        OP_IN_BEAT:
          if (position >= queued_until) input_queue.push_back({third[0], second, first});
        OP_OUT_BEAT:
          if (position >= queued_until) begin
            expected_queue.push_back({third[0], second, first});
            case_checks++;
          end
        OP_RUN: begin
          queued_until = queue_run_beats(position + 2);
          for (int p = position + 2; p < queued_until; p += command_length(case_word[p][31:24]))
            if (case_word[p][31:24] == OP_OUT_BEAT) case_checks++;
          if (stop_at_run) begin
            ahb_write(ADDR_CTRL, 32'h1);
            return;
          end
          run_kernel(first);
        end
        OP_FIGURE: print_figure(first);
        OP_WAIT:   repeat (first) @(posedge hclk);
        OP_MARK:   ;
        default:   ;
      endcase
      position += length;
    end
  endtask

  // ==========================================================================
  // Power and reset sequences
  // ==========================================================================

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read_power(output logic [31:0] value);
    ahb_read(ADDR_PWR, value);
  endtask

  task automatic wait_pwr_ack(input logic level, input int timeout, input string what);
    int cycles;
    cycles = 0;
    while (pwr_ack !== level) begin
      @(negedge hclk);
      if (++cycles > timeout)
        fail($sformatf("%s: pwr_ack not %b after %0d hclk cycles", what, level, timeout));
    end
  endtask

  task automatic wait_power_state(input int state, input int timeout, input string what);
    logic [31:0] value;
    longint      started;
    started = hclk_count;
    forever begin
      read_power(value);
      if (value[2:0] == state) break;
      if (hclk_count - started > timeout)
        fail($sformatf("%s: power state %0d, expected %0d (PWR 0x%02h)", what, value[2:0], state, value));
    end
  endtask

  task automatic check_on(input string what);
    ahb_expect(ADDR_PWR, 32'h0000_0063, 32'h0000_007F, {what, ": PWR after wake"});
    ahb_expect(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
  endtask

  task automatic wake(input string what);
    pwr_req = 1'b1;
    wait_pwr_ack(1'b1, WAKE_TIMEOUT, what);
    check_on(what);
    check_engine_reset(what);
  endtask

  // engine ready again after a core reset
  task automatic wait_engine_ready(input string what);
    logic [31:0] value;
    longint      started;
    started = hclk_count;
    forever begin
      read_power(value);
      if (value[6] && value[2:0] == STATE_ON) break;
      if (hclk_count - started > WAKE_TIMEOUT)
        fail($sformatf("%s: engine not ready (PWR 0x%02h)", what, value));
    end
  endtask

  // engine registers at their reset values
  task automatic check_engine_reset(input string what);
    // halted, both FIFOs empty, nothing else
    ahb_expect(ADDR_STATUS, 32'h0000_001A, 32'h0000_01FF, {what, ": STATUS after engine reset"});
    ahb_expect(ADDR_CYCLES, 32'h0, '1, {what, ": CYCLES after engine reset"});
    ahb_expect(ADDR_ERROR,  32'h0, '1, {what, ": ERROR after engine reset"});
  endtask

  task automatic power_up();
    hresetn = 1'b0;
    rst_n   = 1'b0;
    pwr_req = 1'b0;
    wait_hclk(20);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    outputs_armed = 1'b1;
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID after reset");
    wait_power_state(STATE_OFF, 100, "fabric reset");
    if (pwr_ack !== 1'b0) fail("pwr_ack high in OFF");
    ahb_expect(ADDR_PWR, 32'h0000_0018, 32'h0000_007F, "PWR in OFF");
    ahb_expect(ADDR_IRQEN, 32'h0, '1, "IRQEN after reset");
  endtask

  task automatic flush_streams();
    input_flush = 1'b1;
    wait_clk(2);
    expected_queue.delete();
  endtask

  task automatic wait_output_beats(input int count, input int timeout, input string what);
    int cycles;
    cycles = 0;
    while (output_received < count) begin
      @(negedge clk);
      if (++cycles > timeout)
        fail($sformatf("%s: %0d output beats after %0d clk cycles, waited for %0d",
                       what, output_received, timeout, count));
    end
  endtask

  task automatic wait_output_valid(input int timeout);
    int cycles;
    cycles = 0;
    while (m_axis_tvalid !== 1'b1) begin
      @(negedge clk);
      if (++cycles > timeout) fail($sformatf("no output beat offered after %0d clk cycles", timeout));
    end
  endtask

  // waits of an engine register read, as a yardstick for the crossing
  task automatic measure_crossing(output int waits);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, ADDR_STATUS, '0, SIZE_WORD, TRANS_NONSEQ, EXPECT_OKAY, 1'b0, rdata, error, waits);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  string stream_case  = "stream_copy";
  string lanes_suffix = "";

  task automatic test_case(input string name);
    power_up();
    wake("power-up");
    case_load(name);
    case_execute(1'b0);
    $display("case %s: %0d checks, %0d beats in, %0d beats out", name, case_checks,
             input_accepted, output_received);
  endtask

  // --------------------------------------------------------------------------
  // stream
  // --------------------------------------------------------------------------

  task automatic test_stream();
    int expected_beats;
    case_load("stream");
    if (!case_has_write_back_delay())
      fail("case stream loads no MODE with a write-back delay, so a stall never meets a delayed write-back");

    // pauses placed mid-loop
    expected_beats = count_output_beats();

    input_gap_percent    = 25;
    input_gap_every      = 7;
    input_pause_at       = expected_beats / 3;
    input_pause_cycles   = 120;
    output_stall_percent = 30;
    output_pause_at      = expected_beats / 2;
    output_pause_cycles  = 120;

    power_up();
    wake("power-up");
    case_execute(1'b0);
    if (input_single_gaps < 4) fail($sformatf("only %0d one-cycle input gaps", input_single_gaps));
    $display("case stream: %0d checks, %0d beats in, %0d beats out, %0d one-cycle gaps, %0d counters checked as lower bounds",
             case_checks, input_accepted, output_received, input_single_gaps, counters_relaxed);
  endtask

  // --------------------------------------------------------------------------
  // ahb
  // --------------------------------------------------------------------------

  task automatic load_idle_kernel();
    // LOOP level 0 over one NOP, 4096 times, then HALT
    ahb_write(ADDR_FIRMWARE + 16'h0, 32'h0000_0000);
    ahb_write(ADDR_FIRMWARE + 16'h4, 32'h8003_FFE0);
    ahb_write(ADDR_FIRMWARE + 16'h8, 32'h0000_0000);
    ahb_write(ADDR_FIRMWARE + 16'hC, 32'h0000_0000);
    ahb_write(ADDR_FIRMWARE + 16'h10, 32'h0000_0000);
    ahb_write(ADDR_FIRMWARE + 16'h14, 32'h4000_0000);
    for (int table_index = 0; table_index < 6; table_index++)
      ahb_write(ADDR_TABLES + 16'(table_index * 256), 32'h0);
    ahb_write(ADDR_START_PC, 32'h0);
  endtask

  logic [15:0] unmapped [7]     = '{16'h0010, 16'h003C, 16'h00D0, 16'h0800, 16'h4600, 16'h6000, 16'hFFFC};
  logic [15:0] idle_address [4] = '{ADDR_ID, ADDR_STATUS, ADDR_BANK0, 16'h6000};

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] cycles;
    logic        error;
    int          waits;

    // engine off before wake
    power_up();
    ahb_refused(1'b0, ADDR_STATUS, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_START_PC, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_CTRL, SIZE_WORD, 1'b1);
    ahb_refused(1'b0, ADDR_BANK0, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_FIRMWARE + 16'h4, SIZE_WORD, 1'b1);
    ahb_refused(1'b0, ADDR_TABLES, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_ARRAYS, SIZE_WORD, 1'b1);
    if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) fail("stream open while the engine is off");
    wake("power-up");

    case_load("ahb");
    case_execute(1'b0);
    $display("case ahb: %0d checks", case_checks);

    // sizes other than 32 bits
    ahb_refused(1'b0, ADDR_ID, SIZE_BYTE, 1'b0);
    ahb_refused(1'b0, ADDR_ID, SIZE_HALF, 1'b0);
    ahb_refused(1'b0, ADDR_ID, SIZE_DOUBLE, 1'b0);
    ahb_refused(1'b1, ADDR_IRQEN, SIZE_BYTE, 1'b0);
    ahb_refused(1'b1, ADDR_IRQEN, SIZE_HALF, 1'b0);
    ahb_expect(ADDR_IRQEN, 32'h0, '1, "IRQEN after refused narrow writes");
    ahb_refused(1'b0, ADDR_STATUS, SIZE_HALF, 1'b0);
    ahb_refused(1'b1, ADDR_START_PC, SIZE_BYTE, 1'b0);
    ahb_refused(1'b0, ADDR_BANK0, SIZE_HALF, 1'b0);

    // unaligned and unmapped addresses
    ahb_refused(1'b0, ADDR_ID + 16'h2, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_IRQEN + 16'h1, SIZE_WORD, 1'b0);
    ahb_refused(1'b0, ADDR_STATUS + 16'h1, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_START_PC + 16'h3, SIZE_WORD, 1'b0);
    ahb_refused(1'b0, ADDR_BANK1 + 16'h2, SIZE_WORD, 1'b0);
    foreach (unmapped[i]) ahb_refused(1'b0, unmapped[i], SIZE_WORD, 1'b0);
    ahb_refused(1'b1, 16'h0010, SIZE_WORD, 1'b0);

    // IDLE and BUSY answer OKAY at once
    foreach (idle_address[i]) begin
      access(1'b0, idle_address[i], '0, SIZE_WORD, TRANS_IDLE, EXPECT_OKAY, 1'b1, data, error, waits);
      access(1'b1, idle_address[i], '0, SIZE_WORD, TRANS_BUSY, EXPECT_OKAY, 1'b1, data, error, waits);
      access(1'b0, idle_address[i], '0, SIZE_BYTE, TRANS_BUSY, EXPECT_OKAY, 1'b1, data, error, waits);
    end

    // back to back on the strip
    batch[0] = transfer(1'b1, ADDR_IRQEN, 32'h5, SIZE_WORD, TRANS_NONSEQ);
    batch[1] = transfer(1'b0, ADDR_IRQEN, '0,    SIZE_WORD, TRANS_NONSEQ);
    batch[2] = transfer(1'b0, ADDR_ID,    '0,    SIZE_WORD, TRANS_NONSEQ);
    batch[3] = transfer(1'b1, ADDR_IRQEN, 32'h2, SIZE_WORD, TRANS_NONSEQ);
    batch[4] = transfer(1'b0, ADDR_IRQEN, '0,    SIZE_WORD, TRANS_NONSEQ);
    batch[5] = transfer(1'b0, ADDR_IRQEN, '0,    SIZE_WORD, TRANS_IDLE);
    batch[6] = transfer(1'b1, ADDR_IRQEN, 32'h0, SIZE_WORD, TRANS_NONSEQ);
    batch[7] = transfer(1'b0, ADDR_PWR,   '0,    SIZE_WORD, TRANS_NONSEQ);
    bus_run(8);
    for (int i = 0; i < 8; i++) check_response(i, EXPECT_OKAY, 1'b1);
    if (batch[1].rdata[2:0] != 3'h5 || batch[2].rdata != ID_VALUE || batch[4].rdata[2:0] != 3'h2 ||
        batch[7].rdata[2:0] != STATE_ON)
      fail($sformatf("back-to-back strip reads: IRQEN %h ID %h IRQEN %h PWR %h",
                     batch[1].rdata, batch[2].rdata, batch[4].rdata, batch[7].rdata));

    // back to back across the crossing, with an error in the middle
    batch[0] = transfer(1'b1, ADDR_START_PC,     32'h1A5, SIZE_WORD, TRANS_NONSEQ);
    batch[1] = transfer(1'b0, ADDR_START_PC,     '0,      SIZE_WORD, TRANS_NONSEQ);
    batch[2] = transfer(1'b0, ADDR_ID,           '0,      SIZE_WORD, TRANS_NONSEQ);
    batch[3] = transfer(1'b0, ADDR_STATUS + 2,   '0,      SIZE_WORD, TRANS_NONSEQ);
    batch[4] = transfer(1'b1, ADDR_AG_BASE + 4,  32'h33,  SIZE_WORD, TRANS_NONSEQ);
    batch[5] = transfer(1'b0, ADDR_AG_BASE + 4,  '0,      SIZE_WORD, TRANS_NONSEQ);
    batch[6] = transfer(1'b1, ADDR_START_PC,     32'h0,   SIZE_WORD, TRANS_NONSEQ);
    batch[7] = transfer(1'b0, ADDR_START_PC,     '0,      SIZE_WORD, TRANS_NONSEQ);
    batch[8] = transfer(1'b0, ADDR_STATUS,       '0,      SIZE_WORD, TRANS_NONSEQ);
    bus_run(9);
    for (int i = 0; i < 9; i++) check_response(i, i == 3 ? EXPECT_ERROR : EXPECT_OKAY, 1'b0);
    if (batch[1].rdata[8:0] != 9'h1A5 || batch[2].rdata != ID_VALUE || batch[5].rdata[8:0] != 9'h33 ||
        batch[7].rdata[8:0] != 9'h0 || batch[8].rdata[1] != 1'b1)
      fail($sformatf("back-to-back engine reads: START_PC %h ID %h AG_STRIDE %h START_PC %h STATUS %h",
                     batch[1].rdata, batch[2].rdata, batch[5].rdata, batch[7].rdata, batch[8].rdata));

    // memories refused while running
    load_idle_kernel();
    ahb_write(ADDR_IRQ, 32'h7);
    ahb_expect(ADDR_IRQ, 32'h0, 32'h7, "IRQ after clear");
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS while the idle kernel runs");
    ahb_refused(1'b0, ADDR_FIRMWARE, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_FIRMWARE + 16'h4, SIZE_WORD, 1'b0);
    ahb_refused(1'b0, ADDR_BANK0 + 16'h8, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_BANK1 + 16'h4, SIZE_WORD, 1'b0);
    ahb_refused(1'b0, ADDR_TABLES + 16'h100, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_TABLES + 16'h504, SIZE_WORD, 1'b0);
    ahb_refused(1'b0, ADDR_ARRAYS + 16'h80, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_ARRAYS + 16'h4, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_START_PC, SIZE_WORD, 1'b0);
    ahb_refused(1'b1, ADDR_AG_BASE, SIZE_WORD, 1'b0);
    ahb_write(ADDR_ERROR, 32'h3);
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_read(ADDR_PC, data);
    if (data[8:0] > 2) fail($sformatf("PC 0x%03h outside the idle kernel", data[8:0]));
    ahb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS before stop");

    // stop, counters hold, interrupt
    ahb_write(ADDR_CTRL, 32'h2);
    wait_halted(400, "stop");
    ahb_read(ADDR_CYCLES, cycles);
    if (cycles == 0 || cycles > 4200) fail($sformatf("CYCLES %0d after stop", cycles));
    ahb_expect(ADDR_CYCLES, cycles, '1, "CYCLES held after stop");
    ahb_expect(ADDR_IRQ, 32'h1, 32'h1, "IRQ.halted after stop");
    if (irq !== 1'b0) fail("irq high with IRQEN clear");
    ahb_write(ADDR_IRQEN, 32'h1);
    wait_hclk(2);
    if (irq !== 1'b1) fail("irq low with IRQ.halted enabled");
    ahb_write(ADDR_IRQ, 32'h1);
    wait_hclk(2);
    if (irq !== 1'b0) fail("irq high after IRQ.halted cleared");
    ahb_expect(ADDR_IRQ, 32'h0, 32'h1, "IRQ after clear");
    ahb_write(ADDR_IRQEN, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID at the end");
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  // case started and left running once some beats are out
  task automatic start_disturbed_run(input int beats, input string what);
    flush_streams();
    input_accepted  = 0;
    output_received = 0;
    case_execute(1'b1);
    wait_output_beats(beats, 20000, what);
  endtask

  task automatic full_run(input string what);
    flush_streams();
    input_gap_percent    = 0;
    output_stall_percent = 0;
    hold_check           = 1'b1;
    case_execute(1'b0);
    $display("%s: case %s matches the model, %0d checks", what, case_name, case_checks);
  endtask

  task automatic test_reset_core();
    int     crossing;
    int     beats;
    longint edge_low;
    bit     closed;

    power_up();
    wake("power-up");
    case_load(stream_case);
    beats = count_output_beats();
    if (beats < 8) fail($sformatf("case %s has only %0d output beats", stream_case, beats));
    input_gap_percent    = 10;
    output_stall_percent = 10;

    // one-cycle pulse under a pending engine access
    start_disturbed_run(beats / 4, "before the short core reset");
    measure_crossing(crossing);
    batch[0] = transfer(1'b0, ADDR_STATUS,   '0, SIZE_WORD, TRANS_NONSEQ);
    batch[1] = transfer(1'b0, ADDR_START_PC, '0, SIZE_WORD, TRANS_NONSEQ);
    closed = 1'b0;
    fork
      bus_run(2);
      begin
        wait ((bus_current == 0 && bus_waited >= crossing / 2) || !bus_active);
        @(negedge clk);
        hold_check  = 1'b0;
        rst_n       = 1'b0;
        input_flush = 1'b1;
        edge_low    = clk_count;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (8) begin
          @(negedge clk);
          if (!s_axis_tready && !m_axis_tvalid) closed = 1'b1;
        end
      end
    join
    check_response(0, EXPECT_EITHER, 1'b0);
    check_response(1, EXPECT_EITHER, 1'b0);
    if (!batch[1].error && batch[1].rdata[8:0] != case_start_pc && batch[1].rdata[8:0] != 9'h0)
      fail($sformatf("START_PC read beside the core reset gave 0x%08h", batch[1].rdata));
    $display("short core reset: pending STATUS read %s after %0d waits, next read %s",
             response_name(batch[0].error), batch[0].waits, response_name(batch[1].error));
    if (!closed) fail("stream ports never closed after a one-cycle rst_n pulse");

    batch[0] = transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD, TRANS_NONSEQ);
    bus_run(1);
    check_response(0, EXPECT_EITHER, 1'b0);
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID after the short core reset");
    wait_engine_ready("after the short core reset");
    wait_clk(4);
    expected_queue.delete();
    check_engine_reset("after the short core reset");
    full_run("after the short core reset");

    // long pulse, source still offering beats
    start_disturbed_run(beats / 4, "before the long core reset");
    @(negedge clk);
    hold_check = 1'b0;
    rst_n      = 1'b0;
    wait_clk(30);
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID during the long core reset");
    ahb_expect(ADDR_PWR, 32'h0000_0003, 32'h0000_0047, "PWR during the long core reset");
    ahb_refused(1'b0, ADDR_STATUS, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_START_PC, SIZE_WORD, 1'b1);
    wait_clk(30);
    input_flush = 1'b1;
    rst_n       = 1'b1;
    wait_engine_ready("after the long core reset");
    wait_clk(4);
    expected_queue.delete();
    check_engine_reset("after the long core reset");
    full_run("after the long core reset");

    // one-cycle pulse with a CORDIC start in every pipeline stage
    // The kernel starts the CORDIC in each of 4,096 cycles, so the pulse,
    // which follows the STATUS read within a hundred cycles, lands inside
    // that loop.
    case_load("cordic_starts");
    start_disturbed_run(0, "before the core reset under CORDIC starts");
    ahb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS while the CORDIC starts run");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_engine_ready("after the core reset under CORDIC starts");
    wait_clk(4);
    check_engine_reset("after the core reset under CORDIC starts");
    full_run("after the core reset under CORDIC starts");
  endtask

  // --------------------------------------------------------------------------
  // reset_fabric
  // --------------------------------------------------------------------------

  // A fabric reset lands while an engine read of CYCLES waits for its answer,
  // offset hclk cycles into the data phase, and lasts length cycles.
  task automatic fabric_reset_trial(input int offset, input int length, input int beats, input bit engine_first);
    logic [31:0] value;
    int          falls;
    string       what;

    what = $sformatf("fabric reset at wait %0d for %0d cycles", offset, length);
    ahb_write(ADDR_IRQEN, 32'h7);
    start_disturbed_run(beats, {"before ", what});
    falls = pwr_ack_falls;

    batch[0] = transfer(1'b0, ADDR_CYCLES, '0, SIZE_WORD, TRANS_NONSEQ);
    fork
      bus_run(1);
      begin
        wait ((bus_current == 0 && bus_waited >= offset) || !bus_active);
        hold_check = 1'b0;
        hresetn    = 1'b0;
      end
    join
    wait_hclk(length);
    if (batch[0].done)
      $display("%s: CYCLES read ended before the reset (%s)", what, response_name(batch[0].error));

    // first transfer right after the reset
    hresetn = 1'b1;
    if (engine_first) begin
      batch[0] = transfer(1'b0, ADDR_START_PC, '0, SIZE_WORD, TRANS_NONSEQ);
      bus_run(1);
      check_response(0, EXPECT_EITHER, 1'b0);
      if (!batch[0].error && batch[0].rdata != '0 && batch[0].rdata[8:0] != case_start_pc)
        fail($sformatf("%s: START_PC read after the reset returned 0x%08h (stale data)", what, batch[0].rdata));
      $display("%s: first engine read %s", what, response_name(batch[0].error));
    end else
      ahb_expect(ADDR_ID, ID_VALUE, '1, {what, ": first read after the reset"});

    // strip reset and the sequence restarted
    // clamps may still be open in the first 8 cycles of RESET
    read_power(value);
    if (!(value[2:0] inside {STATE_RESET, STATE_OFF, STATE_WAKE}) || !value[4] ||
        (value[2:0] != STATE_RESET && !value[3]))
      fail($sformatf("%s: PWR 0x%02h after the reset, expected RESET, OFF or WAKE with the engine reset requested",
                     what, value));
    ahb_expect(ADDR_IRQEN, 32'h0, '1, {what, ": IRQEN after the reset"});
    ahb_refused(1'b0, ADDR_STATUS, SIZE_WORD, 1'b1);
    if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 || s_axis_tready !== 1'b0)
      fail($sformatf("%s: stream not at 0 after the reset: tvalid %b tready %b data %h",
                     what, m_axis_tvalid, s_axis_tready, m_axis_tdata));
    flush_streams();
    wait_pwr_ack(1'b1, WAKE_TIMEOUT, what);
    if (pwr_ack_falls == falls) fail($sformatf("%s: pwr_ack never fell", what));
    check_on(what);
    check_engine_reset(what);
    hold_check = 1'b1;
  endtask

  task automatic test_reset_fabric();
    int crossing;
    int beats;

    power_up();
    wake("power-up");
    case_load(stream_case);
    beats = count_output_beats();
    if (beats < 8) fail($sformatf("case %s has only %0d output beats", stream_case, beats));
    measure_crossing(crossing);
    $display("engine register read: %0d wait states", crossing);

    // Aim the resets at the last wait states, where the engine's acknowledge
    // is high, allowing one cycle for the hresetn input flop.
    for (int back = 2; back <= 4; back++)
      fabric_reset_trial(crossing > back ? crossing - back : 0, 16, beats / 4, 1'b1);
    fabric_reset_trial(crossing / 2, 2, beats / 4, 1'b1);
    fabric_reset_trial(crossing - 2 > 0 ? crossing - 2 : 0, 16, beats / 4, 1'b0);
    full_run("after the fabric resets");
  endtask

  // --------------------------------------------------------------------------
  // power
  // --------------------------------------------------------------------------

  task automatic test_power();
    logic [31:0] value;
    logic        error;
    int          waits;
    int          beats;
    int          falls;
    bit          clamps_seen;
    longint      started;

    power_up();
    wake("power-up");
    case_load(stream_case);
    beats = count_output_beats();
    if (beats < 8) fail($sformatf("case %s has only %0d output beats", stream_case, beats));

    // output held back so the engine cannot drain
    output_hold       = 1'b1;
    input_gap_percent = 10;
    case_execute(1'b1);
    wait_output_valid(20000);
    falls = pwr_ack_falls;

    // power-down meets an open access, then pwr_req returns in DRAIN
    // A negative offset starts the access after pwr_req falls, so that it
    // meets the controller entering DRAIN behind the synchronizer.
    for (int offset = -4; offset < 4; offset++) begin
      batch[0] = transfer(1'b0, ADDR_STATUS, '0, SIZE_WORD, TRANS_NONSEQ);
      fork
        begin
          repeat (offset < 0 ? -offset : 0) @(negedge hclk);
          bus_run(1);
        end
        begin
          @(negedge hclk);
          repeat (offset > 0 ? offset : 0) @(negedge hclk);
          pwr_req = 1'b0;
        end
      join
      check_response(0, EXPECT_EITHER, 1'b0);
      $display("power-down at offset %0d from an engine read: %s after %0d waits",
               offset, response_name(batch[0].error), batch[0].waits);
      wait_power_state(STATE_DRAIN, 200, "power-down request");
      ahb_refused(1'b0, ADDR_STATUS, SIZE_WORD, 1'b1);
      pwr_req = 1'b1;
      wait_power_state(STATE_ON, 200, "power request back in DRAIN");
      access(1'b0, ADDR_STATUS, '0, SIZE_WORD, TRANS_NONSEQ, EXPECT_OKAY, 1'b0, value, error, waits);
    end
    if (pwr_ack_falls != falls) fail("pwr_ack fell while pwr_req returned in DRAIN");

    // power-down with the stream in flight
    pwr_req = 1'b0;
    wait_power_state(STATE_DRAIN, 200, "power-down");
    ahb_refused(1'b1, ADDR_CTRL, SIZE_WORD, 1'b1);
    output_hold          = 1'b0;
    output_stall_percent = 30;
    clamps_seen          = 1'b0;
    started              = hclk_count;
    while (pwr_ack !== 1'b0) begin
      read_power(value);
      if (value[3] && !clamps_seen) begin
        clamps_seen = 1'b1;
        if (expected_queue.size() != 0)
          fail($sformatf("clamps asserted with %0d output beats undelivered", expected_queue.size()));
      end
      if (hclk_count - started > 20000)
        fail($sformatf("power-down not done after 20000 hclk cycles (PWR 0x%02h, %0d beats undelivered)",
                       value, expected_queue.size()));
    end
    if (expected_queue.size() != 0)
      fail($sformatf("powered down with %0d output beats undelivered", expected_queue.size()));
    engine_off = 1'b1;
    wait_power_state(STATE_OFF, 200, "power-down");
    ahb_expect(ADDR_PWR, 32'h0000_0018, 32'h0000_007F, "PWR in OFF after power-down");
    $display("power-down: all %0d output beats delivered before pwr_ack fell", output_received);

    // off
    ahb_refused(1'b0, ADDR_STATUS, SIZE_WORD, 1'b1);
    ahb_refused(1'b1, ADDR_CTRL, SIZE_WORD, 1'b1);
    ahb_refused(1'b0, ADDR_BANK0, SIZE_WORD, 1'b1);
    ahb_expect(ADDR_ID, ID_VALUE, '1, "ID while off");
    ahb_write(ADDR_IRQEN, 32'h7);
    wait_hclk(40);
    ahb_write(ADDR_IRQEN, 32'h0);

    // wake and run again
    // The clamps release 16 hclk cycles after WAKE is entered, which is
    // itself behind the pwr_req synchronizer, so the check holds that long.
    flush_streams();
    pwr_req = 1'b1;
    wait_hclk(16);
    engine_off = 1'b0;
    wake("wake after power-down");
    full_run("after power-down");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("case=%s", text)) stream_case = text;
    if ($value$plusargs("seed=%s", text)) begin
      input_random  ^= text.atoi() * 32'h9E37_79B9;
      output_random ^= text.atoi() * 32'h85EB_CA6B;
    end
    // case files for a build with fewer lanes than the default three
    if ($value$plusargs("lanes=%s", text) && text != "3") lanes_suffix = {"_l", text};
    if (input_random == 0)  input_random  = 1;
    if (output_random == 0) output_random = 1;
    $display("test %s, clk period %0.5f ns, hclk period %0.3f ns", test_name, clk_period, hclk_period);

    case (test_name)
      "workload":     test_case({"workload", lanes_suffix});
      "matmul":       test_case({"matmul", lanes_suffix});
      "ahb":          test_ahb();
      "stream":       test_stream();
      "bankconflict": test_case("bankconflict");
      "units":        test_case("units");
      "loops":        test_case("loops");
      "modes":        test_case("modes");
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "power":        test_power();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_hclk(10);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
