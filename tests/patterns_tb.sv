// ============================================================================
// patterns_tb.sv  Stuck-at scan patterns applied to the netlist
// ============================================================================

`timescale 1ns/1ps

module patterns_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS       = 9;
  localparam int  INPUTS       = 132;
  localparam int  OUTPUTS      = 103;
  localparam int  MAX_LENGTH   = 2048;
  localparam real PERIOD       = 10.0;
  localparam int  RESET_CYCLES = 32;
  localparam int  WAKE_TIMEOUT = 400;
  localparam int  WAKE_SETTLE  = 16;

  // Capture takes three tester cycles: scan_en falls and the inputs change in
  // the first, the outputs are strobed and the capture pulse is given in the
  // second, and scan_en rises in the third. scan_en is a large tree, so it
  // gets a whole cycle to settle each way.
  localparam int  CAPTURE_CYCLES = 3;

  // Offsets within a cycle, in ns: inputs change, outputs are strobed, the
  // clocks rise. They fall at the end of the cycle.
  localparam real DRIVE  = 1.0;
  localparam real STROBE = 4.0;
  localparam real RISE   = 5.0;

  typedef bit [MAX_LENGTH-1:0] bits_t;
  typedef enum {CAPTURE_NONE, CAPTURE_CLK, CAPTURE_HCLK} capture_t;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic               clk     = 1'b0;
  logic               hclk    = 1'b0;
  logic               scan_en = 1'b0;
  logic [8:0]         scan_in = '0;
  logic               pwr_req = 1'b0;
  logic               hresetn = 1'b0;
  logic [INPUTS-1:0]  data_in = '0;
  wire  [OUTPUTS-1:0] data_out;
  wire  [8:0]         scan_out;

  // data inputs, bit 0 first in the name table below
  wire        hmastlock, hready, hsel, hwrite, m_axis_tready, rst_n, s_axis_tlast, s_axis_tvalid;
  wire [15:0] haddr;
  wire [2:0]  hburst;
  wire [3:0]  hprot;
  wire [2:0]  hsize;
  wire [1:0]  htrans;
  wire [31:0] hwdata;
  wire [63:0] s_axis_tdata;

  assign {s_axis_tdata, hwdata, htrans, hsize, hprot, hburst, haddr,
          s_axis_tvalid, s_axis_tlast, rst_n, m_axis_tready, hwrite, hsel, hready, hmastlock} = data_in;

  localparam int RST_N = 5;

  // outputs, bit 0 first in the name table below
  wire        hreadyout, hresp, irq, m_axis_tlast, m_axis_tvalid, pwr_ack, s_axis_tready;
  wire [31:0] hrdata;
  wire [63:0] m_axis_tdata;

  assign data_out = {m_axis_tdata, hrdata,
                     s_axis_tready, pwr_ack, m_axis_tvalid, m_axis_tlast, irq, hresp, hreadyout};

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

  // A netlist with planted faults reads this select: 0 runs it fault free.
  int fault_select = 0;

  // ==========================================================================
  // Port names
  // ==========================================================================

  string input_names[$];
  string output_names[$];

  function automatic void add_names(ref string names[$], input string port, input int width);
    if (width == 1) names.push_back(port);
    else for (int b = 0; b < width; b++) names.push_back($sformatf("%s[%0d]", port, b));
  endfunction

  function automatic void make_names();
    add_names(input_names, "hmastlock", 1);
    add_names(input_names, "hready", 1);
    add_names(input_names, "hsel", 1);
    add_names(input_names, "hwrite", 1);
    add_names(input_names, "m_axis_tready", 1);
    add_names(input_names, "rst_n", 1);
    add_names(input_names, "s_axis_tlast", 1);
    add_names(input_names, "s_axis_tvalid", 1);
    add_names(input_names, "haddr", 16);
    add_names(input_names, "hburst", 3);
    add_names(input_names, "hprot", 4);
    add_names(input_names, "hsize", 3);
    add_names(input_names, "htrans", 2);
    add_names(input_names, "hwdata", 32);
    add_names(input_names, "s_axis_tdata", 64);

    add_names(output_names, "hreadyout", 1);
    add_names(output_names, "hresp", 1);
    add_names(output_names, "irq", 1);
    add_names(output_names, "m_axis_tlast", 1);
    add_names(output_names, "m_axis_tvalid", 1);
    add_names(output_names, "pwr_ack", 1);
    add_names(output_names, "s_axis_tready", 1);
    add_names(output_names, "hrdata", 32);
    add_names(output_names, "m_axis_tdata", 64);
  endfunction

  // ==========================================================================
  // Failure
  // ==========================================================================

  task automatic give_up(input string reason);
    $display("PATTERNS FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // ==========================================================================
  // Pattern file
  // ==========================================================================

  typedef struct {
    int       index;
    capture_t capture;
    bits_t    load   [CHAINS];
    bits_t    unload [CHAINS];
    bits_t    care   [CHAINS];
    bits_t    pi;
    bits_t    po;
    bits_t    po_care;
  } pattern_t;

  string    file_name;
  int       file;
  int       line_number = 0;
  string    netlist_sha256;
  int       shift_cycles;
  string    chain_clock [CHAINS];
  int       length      [CHAINS];
  int       input_map   [];       // file input j drives data_in[input_map[j]]
  int       output_map  [];       // file output j is data_out[output_map[j]]
  int       pattern_count;
  bit       test_mode_entry = 1'b0;
  pattern_t patterns    [int];    // the patterns that are run, by index

  // Only the patterns of the subsets are kept, but every line is parsed.
  bit       wanted      [int];

  // Space, tab, line feed and carriage return separate the fields.
  function automatic void split(input string line, ref string tokens[$]);
    int  start;
    byte c;
    start = -1;
    tokens.delete();
    for (int i = 0; i <= line.len(); i++) begin
      c = (i < line.len()) ? line[i] : 8'd32;
      if (c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13) begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end
      else if (start < 0) start = i;
    end
  endfunction

  task automatic parse_error(input string reason);
    give_up($sformatf("%s line %0d: %s", file_name, line_number, reason));
  endtask

  // The next line that is neither blank nor a comment, as tokens. At the end
  // of the file the list is empty.
  task automatic next_line(ref string tokens[$]);
    string line;
    tokens.delete();
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      split(line, tokens);
      if (tokens.size() > 0 && tokens[0].substr(0, 0) != "#") return;
      tokens.delete();
    end
  endtask

  task automatic expect_line(ref string tokens[$], input string keyword, input int count);
    next_line(tokens);
    if (tokens.size() == 0) parse_error($sformatf("file ends where \"%s\" is expected", keyword));
    if (tokens[0] != keyword) parse_error($sformatf("\"%s\" expected, \"%s\" found", keyword, tokens[0]));
    if (count >= 0 && tokens.size() != count)
      parse_error($sformatf("\"%s\" line has %0d fields, expected %0d", keyword, tokens.size(), count));
  endtask

  function automatic bit is_number(input string text);
    if (text.len() == 0 || text.len() > 9) return 0;
    for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") return 0;
    return 1;
  endfunction

  task automatic number(input string text, output int value);
    if (!is_number(text)) parse_error($sformatf("\"%s\" is not a number", text));
    value = text.atoi();
  endtask

  // Exactly ceil(width / 4) lower-case digits, the unused high bits zero
  task automatic hex(input string text, input int width, output bits_t value);
    int  digits;
    byte c;
    int  nibble;
    digits = (width + 3) / 4;
    value = '0;
    if (text.len() != digits)
      parse_error($sformatf("%0d hex digits for %0d bits, expected %0d", text.len(), width, digits));
    for (int i = 0; i < digits; i++) begin
      c = text[digits - 1 - i];
      if (c >= "0" && c <= "9")      nibble = c - "0";
      else if (c >= "a" && c <= "f") nibble = c - "a" + 10;
      else parse_error($sformatf("\"%s\" is not lower-case hex", text));
      for (int b = 0; b < 4; b++)
        if (nibble[b]) begin
          if (4 * i + b >= width) parse_error($sformatf("bit %0d set in a %0d-bit value", 4 * i + b, width));
          value[4 * i + b] = 1'b1;
        end
    end
  endtask

  task automatic map_ports(ref string tokens[$], input string keyword, ref string names[$], ref int map[]);
    int    count;
    int    taken [string];
    int    index [string];
    string name;
    foreach (names[i]) index[names[i]] = i;
    number(tokens[1], count);
    if (tokens.size() != count + 2)
      parse_error($sformatf("%0d names after the count %0d", tokens.size() - 2, count));
    if (count != names.size())
      parse_error($sformatf("%0d %s, the bench has %0d", count, keyword, names.size()));
    map = new[count];
    for (int j = 0; j < count; j++) begin
      name = tokens[j + 2];
      if (!index.exists(name)) parse_error($sformatf("%s \"%s\" is not a port of the bench", keyword, name));
      if (taken.exists(name)) parse_error($sformatf("%s \"%s\" listed twice", keyword, name));
      taken[name] = 1;
      map[j] = index[name];
    end
  endtask

  task automatic read_header();
    string tokens[$];
    int    value;

    expect_line(tokens, "format", 2);
    if (tokens[1] != "1") parse_error($sformatf("format %s, expected 1", tokens[1]));
    expect_line(tokens, "design", 2);
    if (tokens[1] != "yaqui_bpe") parse_error($sformatf("design %s, expected yaqui_bpe", tokens[1]));
    expect_line(tokens, "netlist_sha256", 2);
    netlist_sha256 = tokens[1];
    if (netlist_sha256.len() != 64) parse_error("the netlist hash is not 64 hex digits");

    expect_line(tokens, "shift_cycles", 2);
    number(tokens[1], shift_cycles);
    if (shift_cycles < 1 || shift_cycles > MAX_LENGTH)
      parse_error($sformatf("shift_cycles %0d out of 1 to %0d", shift_cycles, MAX_LENGTH));

    value = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int chain;
      expect_line(tokens, "chain", 4);
      number(tokens[1], chain);
      if (chain != k) parse_error($sformatf("chain %0d listed where chain %0d is expected", chain, k));
      chain_clock[k] = tokens[2];
      if (chain_clock[k] != (k == 8 ? "hclk" : "clk"))
        parse_error($sformatf("chain %0d on %s", k, chain_clock[k]));
      number(tokens[3], length[k]);
      if (length[k] < 1 || length[k] > shift_cycles)
        parse_error($sformatf("chain %0d length %0d out of 1 to %0d", k, length[k], shift_cycles));
      if (length[k] > value) value = length[k];
    end
    if (value != shift_cycles)
      parse_error($sformatf("shift_cycles %0d, the longest chain has %0d flops", shift_cycles, value));

    expect_line(tokens, "inputs", -1);
    if (tokens.size() < 2) parse_error("no input count");
    map_ports(tokens, "inputs", input_names, input_map);
    expect_line(tokens, "outputs", -1);
    if (tokens.size() < 2) parse_error("no output count");
    map_ports(tokens, "outputs", output_names, output_map);

    expect_line(tokens, "hold", 3);
    if (tokens[1] != "pwr_req=1" || tokens[2] != "hresetn=1")
      parse_error("hold line is not \"hold pwr_req=1 hresetn=1\"");

    // the test-mode power-up
    next_line(tokens);
    if (tokens.size() > 0 && tokens[0] == "power_up") begin
      if (tokens.size() != 2 || tokens[1] != "test_mode") parse_error("power_up line is not \"power_up test_mode\"");
      test_mode_entry = 1'b1;
      next_line(tokens);
    end
    if (tokens.size() == 0) parse_error("file ends where \"patterns\" is expected");
    if (tokens[0] != "patterns") parse_error($sformatf("\"patterns\" expected, \"%s\" found", tokens[0]));
    if (tokens.size() != 2) parse_error($sformatf("\"patterns\" line has %0d fields, expected 2", tokens.size()));
    number(tokens[1], pattern_count);
    if (pattern_count < 1) parse_error("no patterns");
  endtask

  task automatic read_pattern(input int i, output pattern_t p);
    string tokens[$];
    int    value;

    expect_line(tokens, "pattern", 3);
    number(tokens[1], value);
    if (value != i) parse_error($sformatf("pattern %0d where pattern %0d is expected", value, i));
    p.index = i;
    case (tokens[2])
      "none":  p.capture = CAPTURE_NONE;
      "clk":   p.capture = CAPTURE_CLK;
      "hclk":  p.capture = CAPTURE_HCLK;
      default: parse_error($sformatf("capture \"%s\"", tokens[2]));
    endcase

    for (int k = 0; k < CHAINS; k++) begin
      expect_line(tokens, "load", 3);
      number(tokens[1], value);
      if (value != k) parse_error($sformatf("load of chain %0d where chain %0d is expected", value, k));
      hex(tokens[2], length[k], p.load[k]);
    end

    expect_line(tokens, "pi", 2);
    hex(tokens[1], input_map.size(), p.pi);
    expect_line(tokens, "po", 3);
    hex(tokens[1], output_map.size(), p.po);
    hex(tokens[2], output_map.size(), p.po_care);

    for (int k = 0; k < CHAINS; k++) begin
      expect_line(tokens, "unload", 4);
      number(tokens[1], value);
      if (value != k) parse_error($sformatf("unload of chain %0d where chain %0d is expected", value, k));
      hex(tokens[2], length[k], p.unload[k]);
      hex(tokens[3], length[k], p.care[k]);
    end
  endtask

  task automatic read_file();
    string    tokens[$];
    pattern_t p;

    file = $fopen(file_name, "r");
    if (file == 0) give_up($sformatf("pattern file %s cannot be opened", file_name));
    read_header();
    foreach (wanted[i])
      if (i >= pattern_count) give_up($sformatf("pattern %0d asked for, the file has %0d", i, pattern_count));
    for (int i = 0; i < pattern_count; i++) begin
      read_pattern(i, p);
      if (wanted.exists(i)) patterns[i] = p;
    end
    expect_line(tokens, "end", 1);
    next_line(tokens);
    if (tokens.size() != 0) parse_error($sformatf("\"%s\" after the end", tokens[0]));
    $fclose(file);
  endtask

  // ==========================================================================
  // Subsets
  // ==========================================================================

  // Each subset is a run of consecutive patterns that starts from the setup,
  // so the first pattern's load unloads nothing and the last one is unloaded
  // by a shift of zeros.
  int subset_first[$];
  int subset_last[$];

  task automatic add_subset(input int first, input int last);
    if (first < 0 || last < first) give_up($sformatf("subset %0d..%0d is empty", first, last));
    if (subset_last.size() > 0 && first <= subset_last[$])
      give_up($sformatf("subset %0d..%0d overlaps or precedes %0d..%0d", first, last, subset_first[$], subset_last[$]));
    subset_first.push_back(first);
    subset_last.push_back(last);
    for (int i = first; i <= last; i++) wanted[i] = 1;
  endtask

  // +subsets=A-B,C,D-E or +first=A +last=B, the whole file otherwise. The
  // count of the whole file is known only after the header.
  task automatic read_subsets(output bit whole);
    string text;
    int    first, last;
    bit    have_first, have_last;
    whole = 1'b0;
    if ($value$plusargs("subsets=%s", text)) begin
      string fields[$];
      int    start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          fields.push_back(text.substr(start, i - 1));
          start = i + 1;
        end
      foreach (fields[f]) begin
        int dash;
        dash = -1;
        for (int i = 0; i < fields[f].len(); i++) if (fields[f][i] == "-") dash = i;
        if (dash < 0) begin
          if (!is_number(fields[f])) give_up($sformatf("subset \"%s\" not understood", fields[f]));
          add_subset(fields[f].atoi(), fields[f].atoi());
        end
        else begin
          string a, b;
          a = fields[f].substr(0, dash - 1);
          b = fields[f].substr(dash + 1, fields[f].len() - 1);
          if (!is_number(a) || !is_number(b)) give_up($sformatf("subset \"%s\" not understood", fields[f]));
          add_subset(a.atoi(), b.atoi());
        end
      end
      return;
    end
    have_first = $value$plusargs("first=%d", first);
    have_last  = $value$plusargs("last=%d", last);
    if (!have_first && !have_last) begin
      whole = 1'b1;
      return;
    end
    if (!have_first) first = 0;
    if (!have_last) give_up("+first given without +last");
    add_subset(first, last);
  endtask

  // ==========================================================================
  // Checking
  // ==========================================================================

  int     report_limit = 20;
  longint mismatches   = 0;
  longint compared     = 0;
  bit     ack_watch    = 1'b0;
  int     ack_drops    = 0;
  int     current      = -1;   // the pattern being loaded or captured

  function automatic void mismatch(input string where, input logic expected, input logic seen);
    mismatches++;
    if (mismatches <= report_limit)
      $display("MISMATCH %s expected %b got %b (%0t)", where, expected, seen, $realtime);
    if (mismatches == report_limit + 1)
      $display("MISMATCH more than %0d, the rest are counted only", report_limit);
  endfunction

  // pwr_ack must stay high from the end of the setup.
  always @(pwr_ack)
    if (ack_watch && pwr_ack !== 1'b1) begin
      ack_drops++;
      $display("MISMATCH pwr_ack went %b at pattern %0d (%0t)", pwr_ack, current, $realtime);
    end

  // +record=FILE writes what the netlist returned, in the unload and po
  // fields' form, the care field marking the known bits.
  int record = 0;

  function automatic string observed(input logic [MAX_LENGTH-1:0] seen, input int width);
    string value, known;
    value = "";
    known = "";
    for (int d = (width + 3) / 4 - 1; d >= 0; d--) begin
      bit [3:0] v, k;
      v = '0;
      k = '0;
      for (int b = 0; b < 4; b++)
        if (4 * d + b < width && !$isunknown(seen[4 * d + b])) begin
          v[b] = seen[4 * d + b];
          k[b] = 1'b1;
        end
      value = {value, $sformatf("%h", v)};
      known = {known, $sformatf("%h", k)};
    end
    return {value, " ", known};
  endfunction

  // ==========================================================================
  // Cycles
  // ==========================================================================

  longint cycles = 0;

  task automatic pulse(input bit rise_clk, input bit rise_hclk);
    #(RISE - STROBE);
    if (rise_clk)  clk  = 1'b1;
    if (rise_hclk) hclk = 1'b1;
    #(PERIOD - RISE);
    clk  = 1'b0;
    hclk = 1'b0;
    cycles++;
  endtask

  int setup_cycles;
  int wake_cycles;

  // The test-mode power-up holds scan_en high in every reset cycle but the
  // last, which the strip takes as the request for test mode.
  task automatic setup();
    int start = cycles;
    ack_watch = 1'b0;
    #(DRIVE);
    scan_en = test_mode_entry;
    scan_in = '0;
    data_in = '0;
    hresetn = 1'b0;
    pwr_req = 1'b0;
    #(STROBE - DRIVE);
    pulse(1, 1);
    repeat (RESET_CYCLES - 2) begin
      #(STROBE);
      pulse(1, 1);
    end

    #(DRIVE);
    scan_en = 1'b0;
    #(STROBE - DRIVE);
    pulse(1, 1);

    #(DRIVE);
    hresetn = 1'b1;
    data_in[RST_N] = 1'b1;
    #(STROBE - DRIVE);
    pulse(1, 1);

    #(DRIVE);
    pwr_req = 1'b1;
    #(STROBE - DRIVE);
    wake_cycles = 0;
    while (pwr_ack !== 1'b1) begin
      if (wake_cycles == WAKE_TIMEOUT)
        give_up($sformatf("pwr_ack not high %0d cycles after pwr_req", WAKE_TIMEOUT));
      pulse(1, 1);
      wake_cycles++;
      #(STROBE);
    end
    pulse(1, 1);
    repeat (WAKE_SETTLE - 1) begin
      #(STROBE);
      pulse(1, 1);
    end
    setup_cycles = cycles - start;
    ack_watch = 1'b1;
  endtask

  // One shift phase loads the pattern "load" (zeros for -1) and unloads the
  // pattern "unload" (nothing for -1). Each cycle drives scan_in, samples
  // scan_out and then gives the shift edge on both clocks.
  task automatic shift(input int load, input int unload);
    logic [MAX_LENGTH-1:0] seen [CHAINS];
    current = load;
    for (int c = 0; c < shift_cycles; c++) begin
      #(DRIVE);
      scan_en = 1'b1;
      for (int k = 0; k < CHAINS; k++) begin
        int t;
        t = c - (shift_cycles - length[k]);
        scan_in[k] = (load >= 0 && t >= 0) ? patterns[load].load[k][t] : 1'b0;
      end
      #(STROBE - DRIVE);
      if (unload >= 0)
        for (int k = 0; k < CHAINS; k++)
          if (c < length[k]) begin
            seen[k][c] = scan_out[k];
            if (patterns[unload].care[k][c]) begin
              compared++;
              if (scan_out[k] !== patterns[unload].unload[k][c])
                mismatch($sformatf("pattern %0d chain %0d bit %0d", unload, k, c),
                         patterns[unload].unload[k][c], scan_out[k]);
            end
          end
      pulse(1, 1);
    end
    if (record != 0 && unload >= 0)
      for (int k = 0; k < CHAINS; k++)
        $fdisplay(record, "unload %0d %s", k, observed(seen[k], length[k]));
  endtask

  task automatic capture(input int i);
    capture_t kind = patterns[i].capture;

    #(DRIVE);
    foreach (input_map[j]) data_in[input_map[j]] = patterns[i].pi[j];
    if (kind != CAPTURE_NONE) scan_en = 1'b0;
    #(PERIOD - DRIVE);
    cycles++;

    #(STROBE);
    foreach (output_map[j])
      if (patterns[i].po_care[j]) begin
        compared++;
        if (data_out[output_map[j]] !== patterns[i].po[j])
          mismatch($sformatf("pattern %0d output %s", i, output_names[output_map[j]]),
                   patterns[i].po[j], data_out[output_map[j]]);
      end
    if (record != 0) begin
      logic [MAX_LENGTH-1:0] seen;
      foreach (output_map[j]) seen[j] = data_out[output_map[j]];
      $fdisplay(record, "pattern %0d\npo %s", i, observed(seen, output_map.size()));
    end
    pulse(kind == CAPTURE_CLK, kind == CAPTURE_HCLK);

    #(DRIVE);
    scan_en = 1'b1;
    #(PERIOD - DRIVE);
    cycles++;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string  expected_sha256;
    bit     whole;
    int     run;
    real    tester_ns;
    string  range;
    string  record_name;

    run = 0;
    make_names();
    if (input_names.size() != INPUTS || output_names.size() != OUTPUTS)
      give_up("the bench's port tables are inconsistent");

    if (!$value$plusargs("patterns=%s", file_name)) give_up("no +patterns=FILE given");
    if (!$value$plusargs("netlist_sha256=%s", expected_sha256)) give_up("no +netlist_sha256=HASH given");
    void'($value$plusargs("fault=%d", fault_select));
    void'($value$plusargs("report_limit=%d", report_limit));
    if ($value$plusargs("record=%s", record_name)) begin
      record = $fopen(record_name, "w");
      if (record == 0) give_up($sformatf("record file %s cannot be written", record_name));
    end
    read_subsets(whole);
    if (whole) begin
      // parse the header alone for the count, then the whole file
      file = $fopen(file_name, "r");
      if (file == 0) give_up($sformatf("pattern file %s cannot be opened", file_name));
      read_header();
      $fclose(file);
      line_number = 0;
      add_subset(0, pattern_count - 1);
    end
    read_file();
    if (netlist_sha256 != expected_sha256)
      give_up($sformatf("the patterns are for netlist %s, the netlist given is %s", netlist_sha256, expected_sha256));
    $display("patterns: %s, %0d patterns, %0d shift cycles, %0d inputs, %0d outputs, fault select %0d, %s power-up",
             file_name, pattern_count, shift_cycles, input_map.size(), output_map.size(), fault_select,
             test_mode_entry ? "test-mode" : "functional");

    foreach (subset_first[s]) begin
      setup();
      $display("subset %0d..%0d: awake after %0d cycles, setup %0d cycles",
               subset_first[s], subset_last[s], wake_cycles, setup_cycles);
      for (int i = subset_first[s]; i <= subset_last[s]; i++) begin
        shift(i, i == subset_first[s] ? -1 : i - 1);
        capture(i);
        run++;
        if (run % 100 == 0)
          $display("%0d patterns run, %0d mismatches (%0t)", run, mismatches + ack_drops, $realtime);
      end
      shift(-1, subset_last[s]);
    end
    ack_watch = 1'b0;
    if (record != 0) $fclose(record);

    // tester time of the whole file
    tester_ns = PERIOD * ((pattern_count + 1.0) * shift_cycles + pattern_count * CAPTURE_CYCLES + setup_cycles);
    $display("tester time: (%0d + 1) x %0d shift + %0d x %0d capture + %0d setup cycles of %0.0f ns = %0.3f ms",
             pattern_count, shift_cycles, pattern_count, CAPTURE_CYCLES, setup_cycles, PERIOD, tester_ns / 1.0e6);

    range = "";
    foreach (subset_first[s])
      range = {range, s == 0 ? "" : ",", subset_first[s] == subset_last[s] ? $sformatf("%0d", subset_first[s])
                                                                             : $sformatf("%0d-%0d", subset_first[s], subset_last[s])};
    if (mismatches == 0 && ack_drops == 0) begin
      $display("PATTERNS PASS %0d patterns (%s of %0d), 0 mismatches, %0d care bits compared, fault %0d, %0d cycles",
               run, range, pattern_count, compared, fault_select, cycles);
      $finish;
    end
    $display("PATTERNS FAIL %0d patterns (%s of %0d), %0d mismatches, %0d pwr_ack drops, %0d care bits compared, fault %0d, %0d cycles",
             run, range, pattern_count, mismatches, ack_drops, compared, fault_select, cycles);
    $error("%0d mismatches", mismatches + ack_drops);
    $finish;
  end

endmodule
