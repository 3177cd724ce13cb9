// ============================================================================
// bypass_tb.sv  Test-mode bypass and read-back of the memory wrappers
// ============================================================================

`timescale 1ns/1ps

module bypass_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  WRAPPERS        = 3;
  localparam int  TEST_CYCLES     = 4000;
  localparam int  FUNCTION_CYCLES = 2000;
  localparam int  SEED            = 15;
  localparam real PERIOD          = 10.0;

  // 256x64, 64x28 and 64x21, in the order of the instances below
  localparam int ADDR_WIDTH [WRAPPERS] = '{8, 6, 6};
  localparam int DATA_WIDTH [WRAPPERS] = '{64, 28, 21};

  // ==========================================================================
  // Ports and clock
  // ==========================================================================

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_enable [WRAPPERS];
  logic        ce [WRAPPERS];
  logic        we [WRAPPERS];
  logic [7:0]  addr [WRAPPERS];
  logic [63:0] wdata [WRAPPERS];
  wire  [63:0] rdata_256x64;
  wire  [27:0] rdata_64x28;
  wire  [20:0] rdata_64x21;

  yaqui_ram_256x64 u_ram_256x64 (
    .clk         (clk),
    .test_enable (test_enable[0]),
    .test_mode   (test_mode),
    .ce          (ce[0]),
    .we          (we[0]),
    .addr        (addr[0]),
    .wdata       (wdata[0]),
    .rdata       (rdata_256x64)
  );

  yaqui_ram_64x28 u_ram_64x28 (
    .clk         (clk),
    .test_enable (test_enable[1]),
    .test_mode   (test_mode),
    .ce          (ce[1]),
    .we          (we[1]),
    .addr        (addr[1][5:0]),
    .wdata       (wdata[1][27:0]),
    .rdata       (rdata_64x28)
  );

  yaqui_ram_64x21 u_ram_64x21 (
    .clk         (clk),
    .test_enable (test_enable[2]),
    .test_mode   (test_mode),
    .ce          (ce[2]),
    .we          (we[2]),
    .addr        (addr[2][5:0]),
    .wdata       (wdata[2][20:0]),
    .rdata       (rdata_64x21)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string name [WRAPPERS] = '{"yaqui_ram_256x64", "yaqui_ram_64x28", "yaqui_ram_64x21"};

  localparam int SHOWN = 3;

  int    test_errors [WRAPPERS] = '{0, 0, 0};
  int    read_errors [WRAPPERS] = '{0, 0, 0};
  string first_error = "";

  task automatic fail(input string reason);
    $display("BYPASS FAIL %s at %0.1f ns", reason, $realtime);
    $fatal(1, "%s", reason);
  endtask

  // A mismatch does not stop the run, so that the verdict counts them for
  // every wrapper and both modes. The first few of each wrapper are shown.
  task automatic mismatch(input int index, input bit test, input string reason);
    string line;
    line = $sformatf("%s at %0.1f ns, %s", name[index], $realtime, reason);
    if (first_error == "") first_error = line;
    if (test) test_errors[index]++;
    else      read_errors[index]++;
    if (test_errors[index] + read_errors[index] <= SHOWN) $error("%s", line);
  endtask

  // ==========================================================================
  // Wrapper values
  // ==========================================================================

  function automatic logic [63:0] data_mask(input int index);
    return (DATA_WIDTH[index] == 64) ? '1 : (64'd1 << DATA_WIDTH[index]) - 64'd1;
  endfunction

  function automatic logic [63:0] read_data(input int index);
    case (index)
      0:       return rdata_256x64;
      1:       return {36'd0, rdata_64x28};
      default: return {43'd0, rdata_64x21};
    endcase
  endfunction

  // Control vector c = {ce, we, addr} at bits A+1 to 0, XORed into the
  // write data, and the data bits above it passed as they are
  function automatic logic [63:0] bypass_value(input int index);
    logic [63:0] control;
    control = 64'(addr[index]) | (64'(we[index]) << ADDR_WIDTH[index])
            | (64'(ce[index]) << (ADDR_WIDTH[index] + 1));
    return (wdata[index] ^ control) & data_mask(index);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  integer seed = SEED;

  function automatic logic [63:0] random_word(input int index);
    logic [63:0] word;
    word = {32'($random(seed)), 32'($random(seed))};
    return word & data_mask(index);
  endfunction

  function automatic logic [7:0] random_address(input int index);
    return 8'($random(seed)) & 8'((1 << ADDR_WIDTH[index]) - 1);
  endfunction

  task automatic idle_all();
    for (int index = 0; index < WRAPPERS; index++) begin
      test_enable[index] = 1'b0;
      ce[index]          = 1'b0;
      we[index]          = 1'b0;
      addr[index]        = '0;
      wdata[index]       = '0;
    end
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  int          pair_seen [WRAPPERS][4];
  logic [63:0] bit_zero_seen [WRAPPERS];
  logic [63:0] bit_one_seen [WRAPPERS];
  int          bypass_checks = 0;

  task automatic check_bypass(input string when);
    logic [63:0] expected;
    logic [63:0] actual;
    for (int index = 0; index < WRAPPERS; index++) begin
      expected = bypass_value(index);
      actual   = read_data(index);
      if (actual !== expected)
        mismatch(index, 1'b1,
                 $sformatf("test mode %s: ce %b we %b addr 0x%02h wdata 0x%016h, rdata 0x%016h, bypass 0x%016h, bits 0x%016h differ",
                           when, ce[index], we[index], addr[index], wdata[index], actual, expected, actual ^ expected));
      bit_zero_seen[index] |= ~expected & data_mask(index);
      bit_one_seen[index]  |= expected;
      bypass_checks++;
    end
  endtask

  // Every cycle is checked before and after the rising edge, so that the
  // macro's new output at that edge is seen not to reach rdata.
  task automatic test_mode_run();
    test_mode = 1'b1;
    for (int index = 0; index < WRAPPERS; index++) begin
      bit_zero_seen[index] = '0;
      bit_one_seen[index]  = '0;
      for (int pair = 0; pair < 4; pair++) pair_seen[index][pair] = 0;
    end

    for (int cycle = 0; cycle < TEST_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < WRAPPERS; index++) begin
        test_enable[index] = 1'($random(seed));
        ce[index]          = 1'($random(seed));
        we[index]          = 1'($random(seed));
        addr[index]        = random_address(index);
        wdata[index]       = random_word(index);
        pair_seen[index][{ce[index], we[index]}]++;
      end
      #(PERIOD / 4);
      check_bypass("before the edge");
      @(posedge clk);
      #(PERIOD / 10);
      check_bypass("after the edge");
    end

    for (int index = 0; index < WRAPPERS; index++) begin
      for (int pair = 0; pair < 4; pair++)
        if (pair_seen[index][pair] == 0)
          fail($sformatf("%s: no test-mode cycle with ce %b we %b", name[index], pair[1], pair[0]));
      if (bit_zero_seen[index] !== data_mask(index) || bit_one_seen[index] !== data_mask(index))
        fail($sformatf("%s: read data bits 0x%016h never 0 or 0x%016h never 1 in test mode", name[index],
                       data_mask(index) & ~bit_zero_seen[index], data_mask(index) & ~bit_one_seen[index]));
    end
  endtask

  // ==========================================================================
  // Function path
  // ==========================================================================

  logic [63:0] stored [WRAPPERS][256];
  bit          read_pending [WRAPPERS];
  logic [7:0]  read_address [WRAPPERS];
  int          reads_checked = 0;

  // A read's word shows after the rising edge that takes it, while the
  // inputs of that cycle are still driven.
  task automatic check_reads();
    logic [63:0] actual;
    for (int index = 0; index < WRAPPERS; index++) begin
      if (!read_pending[index]) continue;
      actual = read_data(index);
      if (actual !== stored[index][read_address[index]])
        mismatch(index, 1'b0,
                 $sformatf("test mode off: read of 0x%02h gave 0x%016h, written 0x%016h (inputs ce %b we %b addr 0x%02h wdata 0x%016h)",
                           read_address[index], actual, stored[index][read_address[index]],
                           ce[index], we[index], addr[index], wdata[index]));
      read_pending[index] = 1'b0;
      reads_checked++;
    end
  endtask

  // Every word is written first, then reads, writes and idle cycles come
  // in random order with random write data on every cycle. The model
  // follows only the writes, because a disabled macro holds an old word
  // and a write returns the old one, which the wrappers do not define.
  task automatic function_run();
    int depth;
    int operation;

    test_mode = 1'b0;
    idle_all();
    for (int index = 0; index < WRAPPERS; index++) read_pending[index] = 1'b0;

    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      for (int index = 0; index < WRAPPERS; index++) begin
        depth        = 1 << ADDR_WIDTH[index];
        ce[index]    = address < depth;
        we[index]    = 1'b1;
        addr[index]  = 8'(address % depth);
        wdata[index] = random_word(index);
        if (address < depth) stored[index][address] = wdata[index];
      end
    end

    for (int cycle = 0; cycle < FUNCTION_CYCLES; cycle++) begin
      @(negedge clk);

      // reads 0 and 1, write 2, idle 3
      for (int index = 0; index < WRAPPERS; index++) begin
        operation    = $unsigned($random(seed)) % 4;
        ce[index]    = operation != 3;
        we[index]    = operation == 2;
        addr[index]  = random_address(index);
        wdata[index] = random_word(index);
        if (operation == 2) stored[index][addr[index]] = wdata[index];
        if (operation < 2) begin
          read_pending[index] = 1'b1;
          read_address[index] = addr[index];
        end
      end
      @(posedge clk);
      #(PERIOD / 10);
      check_reads();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string summary;

    idle_all();
    repeat (2) @(negedge clk);

    test_mode_run();
    function_run();

    if (first_error != "") begin
      summary = "";
      for (int index = 0; index < WRAPPERS; index++)
        summary = {summary, $sformatf("%s%s %0d test-mode and %0d read mismatches", index ? ", " : "",
                                      name[index], test_errors[index], read_errors[index])};
      $display("BYPASS FAIL %s, first %s", summary, first_error);
      $fatal(1, "%s", first_error);
    end
    $display("BYPASS PASS %0d wrappers, %0d test-mode checks of every bit with every ce/we pair, %0d reads with test mode off",
             WRAPPERS, bypass_checks, reads_checked);
    $finish;
  end

  initial begin
    #(PERIOD * (TEST_CYCLES + FUNCTION_CYCLES + 1000));
    fail("watchdog");
  end

endmodule
