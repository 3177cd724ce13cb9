// ----------------------------------------------------------------------------
// search.h  Complete SAT search for faults that PODEM aborts
// ----------------------------------------------------------------------------

#pragma once

#include "design.h"
#include "faults.h"
#include "podem.h"
#include "sat.h"

#include <string>
#include <vector>

enum class SearchOutcome { NotRun, Test, Redundant, Blocked, NeedsUnknown, Limit };

struct SearchResult {
    SearchOutcome outcome = SearchOutcome::NotRun;
    int cls = AB;
    std::string reason;
    bool shadow = false;             // the test needs a macro
    PodemResult test;                // cube and observed domains when a test is found
    long conflicts = 0;
    int variables = 0, clauses = 0;  // of the first query
};

class CompleteSearch {
  public:
    // setups by Mode: Test, Transparent, Relaxed and Sequential are read
    CompleteSearch(const Design &d, const ModeSetup *setups, long conflict_limit);
    SearchResult run(const Fault &f);

  private:
    enum Source : uint8_t { SourceConst0, SourceConst1, SourceFree, SourceX };
    enum class Policy { Test, TestFlopsFree, Transparent, Relaxed, Sequential };

    const Design &d;
    const ModeSetup *setups;
    long limit;

    // per query
    const Fault *fault = nullptr;
    const ModeSetup *m = nullptr;
    Policy policy = Policy::Test;
    bool dual = true;
    Solver *solver = nullptr;
    int true_lit = 0;
    int clause_count = 0;
    int capture = -1;                // literal: capture on the second clock
    std::vector<int> cone, cone_gates, fanin_gates, sources;
    std::vector<uint32_t> in_cone, in_fanin, net_seen, gate_seen;
    uint32_t stamp = 0;
    std::vector<int> good1, good0, bad1, bad0, active;

    // justification
    std::vector<uint32_t> needed;
    std::vector<std::pair<int, int>> cube;

    Solver::Result query(Policy p, bool dual_rail, SearchResult &r);
    bool regions();
    void encode();
    Source source_of(int net) const;
    int observed(int net) const;     // -1 none, -2 any capture, d domain d
    void clause(std::initializer_list<int> lits);
    void clause(const std::vector<int> &lits);
    void encode_gate(int g, bool faulty);
    int rail(int net, int value, bool faulty) const;
    bool lit_true(int lit) const { return solver->model_value(lit); }
    bool extract(PodemResult &test);
    bool justify(int net, bool faulty, int value);
    int injected(int g, int k) const;   // stuck value at input k of gate g, or -1
};
