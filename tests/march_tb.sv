// ============================================================================
// march_tb.sv  AHB-Lite March program on the engine's memories
// ============================================================================

`timescale 1ns/1ps

module march_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_PWR     = 16'h0004;
  localparam logic [31:0] ID_VALUE     = 32'h5942_5045;
  localparam logic [31:0] PWR_OFF      = 32'h0000_0018;
  localparam logic [31:0] PWR_MASK     = 32'h0000_007F;

  localparam int MAX_TRANSFERS = 1 << 18;
  localparam int BUS_TIMEOUT   = 2000;
  localparam int POWER_TIMEOUT = 20000;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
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
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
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

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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

  string phase  = "program load";
  bit    failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("MARCH FAIL %s (%s, %0t)", reason, phase, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  bit          step_write   [MAX_TRANSFERS];
  logic [15:0] step_address [MAX_TRANSFERS];
  logic [31:0] step_data    [MAX_TRANSFERS];
  logic [31:0] step_mask    [MAX_TRANSFERS];
  int          step_line    [MAX_TRANSFERS];
  int          step_element [MAX_TRANSFERS];
  string       elements     [$];
  int          steps  = 0;
  int          macros = 0;

  function automatic bit is_hex(input string token, input int digits);
    if (token.len() != digits) return 1'b0;
    for (int i = 0; i < digits; i++) begin
      byte c = token.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "A" && c <= "F") || (c >= "a" && c <= "f"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string trimmed(input string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " " ||
                          text.getc(last) == "\t"))
      last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  task automatic program_load(input string path);
    int    handle;
    int    line_number;
    int    count;
    string line;
    string op;
    string address;
    string data;
    string mask;
    string extra;

    handle = $fopen(path, "r");
    if (handle == 0) fail({"program ", path, " missing"});
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0) continue;
      if (line.getc(0) == "#") begin
        if (line.len() > 8 && line.substr(0, 7) == "# macro ") macros++;
        if (line.len() > 10 && line.substr(0, 9) == "# element ") elements.push_back(line.substr(10, line.len() - 1));
        continue;
      end
      op = ""; address = ""; data = ""; mask = ""; extra = "";
      count = $sscanf(line, "%s %s %s %s %s", op, address, data, mask, extra);
      if (steps >= MAX_TRANSFERS) fail($sformatf("program line %0d: more than %0d transfers", line_number, MAX_TRANSFERS));
      if (op == "W" && count == 3 && is_hex(address, 4) && is_hex(data, 8)) begin
        step_write[steps] = 1'b1;
        step_mask[steps]  = '0;
      end
      else if (op == "R" && count == 4 && is_hex(address, 4) && is_hex(data, 8) && is_hex(mask, 8) &&
               (data.atohex() & ~mask.atohex()) == 0) begin
        step_write[steps] = 1'b0;
        step_mask[steps]  = 32'(mask.atohex());
      end
      else begin
        fail($sformatf("program line %0d not understood: '%s'", line_number, line));
      end
      step_address[steps] = 16'(address.atohex());
      step_data[steps]    = 32'(data.atohex());
      step_line[steps]    = line_number;
      step_element[steps] = elements.size() - 1;
      steps++;
    end
    $fclose(handle);
    if (steps == 0) fail({"program ", path, " holds no transfer"});
    if (macros == 0) fail({"program ", path, " names no macro"});
  endtask

  function automatic string where(input int step);
    string element;
    element = step_element[step] < 0 ? "precondition" : elements[step_element[step]];
    return $sformatf("line %0d, %s", step_line[step], element);
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Pipelined: the next address phase overlaps the current data phase.
  // Signals change at the falling edge of hclk and the slave's outputs are
  // read there, which is what the next rising edge sees, so nothing races
  // the netlist's flops.
  task automatic program_run(output longint cycles, output int longest);
    int     next_step;
    int     address_step;
    int     data_step;
    int     waits;
    bit     advance;
    longint started;

    next_step    = 0;
    address_step = -1;
    data_step    = -1;
    advance      = 1'b1;
    waits        = 0;
    longest      = 0;

    @(negedge hclk);
    started = hclk_count;
    forever begin
      // a rising edge with hready high has passed
      if (advance) begin
        data_step = address_step;
        hwdata    = (data_step >= 0 && step_write[data_step]) ? step_data[data_step] : 32'h0;
        if (next_step < steps) begin
          address_step = next_step;
          next_step++;
          hsel   = 1'b1;
          htrans = 2'b10;
          haddr  = step_address[address_step];
          hwrite = step_write[address_step];
        end
        else begin
          address_step = -1;
          hsel   = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
        end
        waits = 0;
      end

      if (data_step < 0 && address_step < 0) break;

      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      advance = hreadyout;
      if (data_step >= 0) begin
        if (hresp)
          fail($sformatf("%s 0x%04h got ERROR (%s)", step_write[data_step] ? "write" : "read",
                         step_address[data_step], where(data_step)));
        if (hreadyout && waits + 1 > longest) longest = waits + 1;
        if (hreadyout && !step_write[data_step]) begin
          if ($isunknown(hrdata))
            fail($sformatf("read 0x%04h gave unknown data 0x%08h (%s)", step_address[data_step], hrdata,
                           where(data_step)));
          if ((hrdata & step_mask[data_step]) !== step_data[data_step])
            fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h (%s)",
                           step_address[data_step], hrdata, step_data[data_step], step_mask[data_step],
                           where(data_step)));
        end
        if (!hreadyout && ++waits > BUS_TIMEOUT)
          fail($sformatf("transfer at 0x%04h hangs (%s)", step_address[data_step], where(data_step)));
      end
      @(negedge hclk);
    end
    cycles = hclk_count - started;
  endtask

  // Single transfers of the power-up, outside the program
  task automatic single_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    int waits;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    waits  = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp !== 1'b0) fail($sformatf("power-up read 0x%04h got ERROR", address));
      if (++waits > BUS_TIMEOUT) fail($sformatf("power-up read 0x%04h hangs", address));
      @(negedge hclk);
    end
    if (hresp !== 1'b0 || (hrdata & mask) !== (expected & mask))
      fail($sformatf("power-up read 0x%04h gave 0x%08h hresp %b, expected 0x%08h under mask 0x%08h",
                     address, hrdata, hresp, expected, mask));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string  path;
    int     cycles_waited;
    int     longest;
    longint cycles;

    if (!$value$plusargs("program=%s", path)) fail("no program given");
    program_load(path);
    $display("program %s: %0d macros, %0d transfers", path, macros, steps);

    // power-up as the bench does it
    phase = "power-up";
    repeat (20) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    single_read(ADDR_ID, ID_VALUE, '1);
    repeat (40) @(negedge hclk);
    single_read(ADDR_PWR, PWR_OFF, PWR_MASK);

    phase = "wake";
    pwr_req = 1'b1;
    cycles_waited = 0;
    while (pwr_ack !== 1'b1) begin
      @(negedge hclk);
      if (++cycles_waited > POWER_TIMEOUT) fail($sformatf("pwr_ack not high after %0d hclk cycles", POWER_TIMEOUT));
    end

    phase = "program";
    program_run(cycles, longest);
    $display("MARCH PASS %0d macros, %0d transfers, %0d hclk cycles (%.3f a transfer, longest data phase %0d, %.1f us at 400 MHz)",
             macros, steps, cycles, real'(cycles) / steps, longest, cycles * 2.5e-3);
    $finish;
  end

endmodule
