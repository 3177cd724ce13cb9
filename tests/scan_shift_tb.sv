// ============================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    CHAINS       = 9;
  localparam int    ENGINE       = 8;
  localparam real   SHIFT_PERIOD = 10.0;
  localparam int    MARGIN       = 64;
  localparam int    MAX_LENGTH   = 4096;
  localparam int    WAKE_TIMEOUT = 400;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        pwr_req = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  wire         pwr_ack;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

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
    .m_axis_tready (1'b0),
    .hsel          (1'b0),
    .haddr         (16'h0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hmastlock     (1'b0),
    .hwdata        (32'h0),
    .hready        (1'b1),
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

  // Both clocks run at the shift rate. The odd offset keeps hclk edges off
  // clk edges.
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(1.377);
    forever #(SHIFT_PERIOD / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Chain description
  // ==========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("SCAN FAIL %s (%0t)", reason, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1 || value > MAX_LENGTH)
        fail($sformatf("chain %0d: no length given", k));
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value))
        fail($sformatf("chain %0d: no inversion given", k));
      invert[k] = value[0];
      if (length[k] > longest) longest = length[k];
    end
    cycles = 2 * (longest + MARGIN);
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // The stream into each chain is a 0011 run followed by a random run, each
  // longer than the longest chain, so both patterns leave every chain whole.
  // The random run tells a shift of two bits from an inverted chain, which
  // the 0011 run alone cannot.
  bit stream [CHAINS][2 * (MAX_LENGTH + MARGIN)];

  task automatic make_patterns(input int seed);
    int unsigned state;
    state = 32'h2545_F491 ^ seed;
    if (state == 0) state = 1;
    for (int k = 0; k < CHAINS; k++)
      for (int n = 0; n < cycles; n++) begin
        if (n < cycles / 2) stream[k][n] = ((n + k) % 4) >= 2;
        else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[k][n] = state[7];
        end
      end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each chain shifts on its own clock. At every falling edge the chain's
  // output is compared with the bit driven its length earlier, and then the
  // next bit is driven, so a chain of n flops returns bit i at falling edge
  // i + n.
  int checked [CHAINS];
  bit shifting = 1'b0;
  int done_count = 0;

  task automatic shift_chain(input int k);
    logic seen;
    logic expected;
    for (int n = 0; n < cycles; n++) begin
      if (k == ENGINE) @(negedge hclk);
      else             @(negedge clk);
      seen = scan_out[k];
      // Seen to fail on a netlist with one flop of chain 1 bypassed.
      if (n >= length[k]) begin
        expected = stream[k][n - length[k]] ^ invert[k];
        if (seen !== expected)
          fail($sformatf("chain %0d: bit %0d of the %s run came out %b after %0d shifts, expected %b",
                         k, (n - length[k]) % (cycles / 2),
                         n - length[k] < cycles / 2 ? "0011" : "random",
                         seen, length[k], expected));
        checked[k]++;
      end
      scan_in[k] = stream[k][n];
    end
    done_count++;
  endtask

  // The power acknowledge and the clamps must not move while shifting.
  always @(posedge clk or posedge hclk)
    if (shifting && pwr_ack !== 1'b1)
      fail($sformatf("pwr_ack %b while shifting", pwr_ack));

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int waited;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #1;
    if (failed) $finish;
    make_patterns(seed);

    // power-up with the engine awake
    repeat (20) @(negedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    pwr_req = 1'b1;
    waited = 0;
    while (pwr_ack !== 1'b1) begin
      @(negedge hclk);
      if (++waited > WAKE_TIMEOUT) fail($sformatf("pwr_ack not high %0d hclk cycles after pwr_req", WAKE_TIMEOUT));
    end
    repeat (4) @(negedge hclk);
    $display("engine awake after %0d hclk cycles", waited);

    // shift
    scan_en  = 1'b1;
    shifting = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      automatic int chain = k;
      fork
        shift_chain(chain);
      join_none
    end
    wait (done_count == CHAINS);
    shifting = 1'b0;

    for (int k = 0; k < CHAINS; k++) begin
      if (checked[k] < 2 * MARGIN) fail($sformatf("chain %0d: only %0d bits compared", k, checked[k]));
      $display("chain %0d: %0d flops, %s, %0d bits compared", k, length[k],
               invert[k] ? "inverting" : "not inverting", checked[k]);
    end
    $display("SCAN PASS %0d chains, %0d shift cycles, pwr_ack high throughout", CHAINS, cycles);
    $finish;
  end

  initial begin
    #(200_000.0);
    fail("watchdog after 200 us");
  end

endmodule
