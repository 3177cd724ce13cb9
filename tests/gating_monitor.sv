// ----------------------------------------------------------------------------
// gating_monitor.sv  Clock gating of the 12 memory macros, beside the bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top next to yaqui_bpe_tb. On each rising edge of a wrapper's clk,
// the macro's clock pin must rise if and only if the wrapper's ce or
// test_enable was 1 while clk was low ahead of the edge, and it must never
// rise at any other time. Edges ahead of which ce or test_enable was unknown
// (before the reset) are counted but not judged. The final block prints one
// line a macro and one verdict: GATING PASS or GATING FAIL <reason>, which
// also fails a run in which no macro was accessed at all.
//
// Before the gating, a macro was clocked on every cycle and its model drove
// the read data unknown on every edge without ce. A gated macro holds its
// last word instead, so a reader that takes a stale word would go unnoticed.
// The monitor therefore forces each wrapper's rdata to all-x from every clk
// edge that is not an access of the macro until its next access. The plusarg
// +gating_poison=0 turns this off, and +gating_poison=1 (the default) on.

// ----------------------------------------------------------------------------
// One wrapper
// ----------------------------------------------------------------------------

module gating_probe #(
  parameter string NAME = "?"
) (
  input logic clk,          // the wrapper's clk
  input logic ce,           // the wrapper's ce
  input logic test_enable,  // the wrapper's test_enable
  input logic macro_clk,    // the macro's clock pin
  input bit   poison        // read data poisoning on
);

  longint clk_edges   = 0;  // rising edges of clk
  longint accesses    = 0;  // of them, with ce or test_enable 1 before the edge
  longint macro_edges = 0;  // rising edges of the macro's clock pin
  longint unknown     = 0;  // edges with ce or test_enable unknown before them
  longint mismatches  = 0;  // cycles where the macro clock disagrees
  longint poisoned    = 0;  // clk edges behind which rdata was forced unknown

  string  first_reason = "";
  realtime first_time  = 0.0;

  // The enable as it stood while clk was low. A change in the same time
  // step as the rising edge, but behind it, no longer counts.
  logic    enable_low = 1'bx;
  logic    ce_low     = 1'bx;
  always @(clk or ce or test_enable) begin
    if (clk === 1'b0) begin
      enable_low = ce | test_enable;
      ce_low     = ce;
    end
  end

  // The cycle in progress: from a rising edge of clk to the falling one.
  bit      open        = 1'b0;
  logic    expected    = 1'bx;
  logic    access      = 1'bx;
  realtime edge_time   = 0.0;
  int      cycle_rises = 0;
  realtime rise_time   = 0.0;
  bit      clock_x     = 1'b0;  // the macro clock went unknown

  // Read data held unknown, from the edge's nonblocking region onwards
  bit      hold_unknown = 1'b0;
  event    settled;

  function automatic void flag(input string reason, input realtime at);
    mismatches++;
    if (mismatches == 1) begin
      first_reason = reason;
      first_time   = at;
      $display("GATING MISMATCH %s at %0.3f ns: %s", NAME, at, reason);
    end
  endfunction

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      clk_edges++;
      expected  = enable_low;
      access    = ce_low;
      edge_time = $realtime;
      open      = 1'b1;
      if (expected === 1'b1) accesses++;
      else if (expected !== 1'b0) unknown++;
      ->> settled;
    end
  end

  // A rise of the macro clock is a move to 1 from any other value.
  logic macro_clk_was = 1'b0;
  always @(macro_clk) begin
    if (macro_clk === 1'b1 && macro_clk_was !== 1'b1) begin
      macro_edges++;
      if (clk !== 1'b1) begin
        flag("macro clock rose while clk was not high (extra edge)", $realtime);
      end else begin
        if (cycle_rises == 0) rise_time = $realtime;
        cycle_rises++;
      end
    end else if (macro_clk !== 1'b0 && macro_clk !== 1'b1) begin
      clock_x = 1'b1;
    end
    macro_clk_was = macro_clk;
  end

  // Judges the cycle in progress, at the falling edge of clk or at the end.
  function automatic void close_cycle();
    if (!open) return;
    open = 1'b0;
    if (expected === 1'b1) begin
      if (cycle_rises == 0)
        flag("access but no macro clock edge (missed edge)", edge_time);
      else if (rise_time != edge_time)
        flag($sformatf("access but the macro clock rose %0.3f ns behind clk", rise_time - edge_time),
             edge_time);
    end else if (expected === 1'b0) begin
      if (cycle_rises != 0)
        flag("macro clock edge without an access (extra edge)", edge_time);
      else if (clock_x)
        flag("macro clock unknown without an access", edge_time);
    end
    if (cycle_rises > 1)
      flag($sformatf("%0d macro clock edges in one clk cycle (extra edge)", cycle_rises), edge_time);
    cycle_rises = 0;
    clock_x     = 1'b0;
  endfunction

  always @(negedge clk) close_cycle();

  // Read data poisoning
  //
  // Decided in the nonblocking region of the clk edge, so that every reader
  // clocked by this edge has sampled the word of the access before it, as
  // from the ungated macro. The monitor forces and releases rdata on changes
  // of hold_unknown. A scan shift edge without ce reads nothing either.
  always @(settled) begin
    hold_unknown = poison && !(access === 1'b1 && cycle_rises != 0);
    if (hold_unknown) poisoned++;
  end

  // At the end: a cycle whose rising edge is in the last time step may not
  // have settled, so only older ones are judged.
  function automatic void finish();
    if (open && $realtime > edge_time) close_cycle();
  endfunction

endmodule

// ----------------------------------------------------------------------------
// The 12 wrappers
// ----------------------------------------------------------------------------

module gating_monitor;

  // Poisoning switch
  bit    poison       = 1'b1;
  bit    poison_valid = 1'b1;
  string poison_setting;

  initial begin
    if ($value$plusargs("gating_poison=%s", poison_setting)) begin
      if (poison_setting == "0") poison = 1'b0;
      else if (poison_setting != "1") poison_valid = 1'b0;
    end
    if (poison_valid) $display("gating poison %s", poison ? "on" : "off");
    else $display("gating poison setting '%s' not understood", poison_setting);
  end

  // A probe, and the force on the wrapper's rdata. The check behind the force
  // fails the run if the simulator leaves the read data known.
  `define GATING_PROBE(inst, path) \
    gating_probe #(.NAME(`"path`")) inst ( \
      .clk         (yaqui_bpe_tb.dut.path.clk), \
      .ce          (yaqui_bpe_tb.dut.path.ce), \
      .test_enable (yaqui_bpe_tb.dut.path.test_enable), \
      .macro_clk   (yaqui_bpe_tb.dut.path.u_macro.clk), \
      .poison      (poison) \
    ); \
    always @(inst.hold_unknown) begin \
      if (inst.hold_unknown) begin \
        force yaqui_bpe_tb.dut.path.rdata = 'x; \
        if (yaqui_bpe_tb.dut.path.rdata !== 'x) \
          inst.flag("rdata still known under the force", $realtime); \
      end else begin \
        release yaqui_bpe_tb.dut.path.rdata; \
      end \
    end

  `GATING_PROBE(p_fw0,   u_engine.u_seq.u_fw0)
  `GATING_PROBE(p_fw1,   u_engine.u_seq.u_fw1)
  `GATING_PROBE(p_mac,   u_engine.u_prof.u_mac)
  `GATING_PROBE(p_opnd,  u_engine.u_prof.u_opnd)
  `GATING_PROBE(p_agen,  u_engine.u_prof.u_agen)
  `GATING_PROBE(p_wback, u_engine.u_prof.u_wback)
  `GATING_PROBE(p_spec,  u_engine.u_prof.u_spec)
  `GATING_PROBE(p_strm,  u_engine.u_prof.u_strm)
  `GATING_PROBE(p_b0r0,  u_engine.bank[0].u_bank.u_ram0)
  `GATING_PROBE(p_b0r1,  u_engine.bank[0].u_bank.u_ram1)
  `GATING_PROBE(p_b1r0,  u_engine.bank[1].u_bank.u_ram0)
  `GATING_PROBE(p_b1r1,  u_engine.bank[1].u_bank.u_ram1)

  `undef GATING_PROBE

  // Counts of one probe, for the final report.
  typedef struct {
    string   name;
    longint  clk_edges;
    longint  accesses;
    longint  macro_edges;
    longint  unknown;
    longint  mismatches;
    longint  poisoned;
    string   first_reason;
    realtime first_time;
  } probe_counts_t;

  `define GATING_COUNTS(inst) \
    begin \
      inst.finish(); \
      counts.push_back('{inst.NAME, inst.clk_edges, inst.accesses, inst.macro_edges, \
                         inst.unknown, inst.mismatches, inst.poisoned, inst.first_reason, \
                         inst.first_time}); \
    end

  final begin
    probe_counts_t counts[$];
    longint        total_accesses;
    longint        total_poisoned;
    int            failing;
    string         verdict;
    string         name;
    realtime       first_time;

    total_accesses = 0;
    total_poisoned = 0;
    failing        = 0;
    verdict        = "";

    `GATING_COUNTS(p_fw0)
    `GATING_COUNTS(p_fw1)
    `GATING_COUNTS(p_mac)
    `GATING_COUNTS(p_opnd)
    `GATING_COUNTS(p_agen)
    `GATING_COUNTS(p_wback)
    `GATING_COUNTS(p_spec)
    `GATING_COUNTS(p_strm)
    `GATING_COUNTS(p_b0r0)
    `GATING_COUNTS(p_b0r1)
    `GATING_COUNTS(p_b1r0)
    `GATING_COUNTS(p_b1r1)

    foreach (counts[i]) begin
      name = counts[i].name;
      while (name.len() < 30) name = {name, " "};
      $display("gating %s clk edges %0d, accesses %0d, macro clock edges %0d, unknown enable %0d, mismatches %0d, poisoned %0d",
               name, counts[i].clk_edges, counts[i].accesses, counts[i].macro_edges,
               counts[i].unknown, counts[i].mismatches, counts[i].poisoned);
      total_accesses += counts[i].accesses;
      total_poisoned += counts[i].poisoned;
      // The verdict names the macro that went wrong first.
      if (counts[i].mismatches != 0) begin
        if (failing == 0 || counts[i].first_time < first_time) begin
          first_time = counts[i].first_time;
          verdict    = $sformatf("%s: %s at %0.3f ns (%0d mismatching cycles)", counts[i].name,
                                 counts[i].first_reason, counts[i].first_time, counts[i].mismatches);
        end
        failing++;
      end
    end

    if (failing > 1)
      verdict = $sformatf("%s, and %0d more macros", verdict, failing - 1);
    if (!poison_valid)
      $display("GATING FAIL +gating_poison=%s is neither 0 nor 1", poison_setting);
    else if (failing != 0)
      $display("GATING FAIL %s", verdict);
    else if (total_accesses == 0)
      $display("GATING FAIL no access to any macro in the whole run, nothing was checked");
    else if (poison && total_poisoned == 0)
      $display("GATING FAIL poisoning on, but no read data was forced unknown");
    else
      $display("GATING PASS");
  end

  `undef GATING_COUNTS

endmodule
