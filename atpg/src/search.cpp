// ----------------------------------------------------------------------------
// search.cpp  Complete SAT search for faults that PODEM aborts
// ----------------------------------------------------------------------------

#include "search.h"

#include <algorithm>

CompleteSearch::CompleteSearch(const Design &design, const ModeSetup *mode_setups, long conflict_limit)
    : d(design), setups(mode_setups), limit(conflict_limit) {
    size_t n = d.nets.size();
    in_cone.assign(n, 0);
    in_fanin.assign(n, 0);
    net_seen.assign(n, 0);
    needed.assign(2 * n, 0);
    gate_seen.assign(d.gates.size(), 0);
    good1.assign(n, 0);
    good0.assign(n, 0);
    bad1.assign(n, 0);
    bad0.assign(n, 0);
    active.assign(n, 0);
}

// ============================================================================
// Sources and observation points of each query
// ============================================================================

CompleteSearch::Source CompleteSearch::source_of(int net) const {
    if (m->one[net] & 1) return SourceConst1;
    if (m->zero[net] & 1) return SourceConst0;
    if (m->controllable[net]) return SourceFree;
    if (!dual) return SourceFree;
    if (policy == Policy::TestFlopsFree) {
        const Net &x = d.nets[net];
        if (x.source == NetSource::State) return SourceFree;
        if (x.source == NetSource::Input && d.ports[x.input_port].role == PortRole::ScanIn) return SourceFree;
    }
    return SourceX;
}

int CompleteSearch::observed(int net) const {
    int o = m->observe[net];
    return o == 2 ? -2 : o;
}

int CompleteSearch::injected(int g, int k) const {
    if (fault->kind != SiteKind::Branch) return -1;
    for (const Injection &j : fault->injections)
        if (j.gate == g && j.input == k) return fault->stuck;
    return -1;
}

// ============================================================================
// Regions
// ============================================================================

// The fault's cone, pruned to the nets from which an observation point is
// reached inside it, and the fan-in whose good values the cone reads.
bool CompleteSearch::regions() {
    if (++stamp == 0) {
        std::fill(in_cone.begin(), in_cone.end(), 0);
        std::fill(in_fanin.begin(), in_fanin.end(), 0);
        std::fill(net_seen.begin(), net_seen.end(), 0);
        std::fill(gate_seen.begin(), gate_seen.end(), 0);
        std::fill(needed.begin(), needed.end(), 0);
        stamp = 1;
    }
    cone.clear();
    cone_gates.clear();
    fanin_gates.clear();
    sources.clear();

    // forward cone
    std::vector<int> roots;
    if (fault->kind == SiteKind::Stem) roots.push_back(fault->net);
    else
        for (const Injection &j : fault->injections) roots.push_back(d.gates[j.gate].out);
    for (int n : roots)
        if (in_cone[n] != stamp) {
            in_cone[n] = stamp;
            cone.push_back(n);
        }
    for (size_t i = 0; i < cone.size(); i++)
        for (int g : d.nets[cone[i]].fanout) {
            int out = d.gates[g].out;
            if (in_cone[out] == stamp) continue;
            in_cone[out] = stamp;
            cone.push_back(out);
        }
    auto net_level = [&](int n) { return d.nets[n].source == NetSource::Gate ? d.gates[d.nets[n].gate].level : -1; };
    std::sort(cone.begin(), cone.end(), [&](int a, int b) {
        int la = net_level(a), lb = net_level(b);
        return la != lb ? la < lb : a < b;
    });

    // pruning
    for (auto it = cone.rbegin(); it != cone.rend(); ++it) {
        int n = *it;
        bool keep = observed(n) != -1;
        for (int g : d.nets[n].fanout)
            if (net_seen[d.gates[g].out] == stamp) keep = true;
        if (keep) net_seen[n] = stamp;
    }
    std::vector<int> kept;
    for (int n : cone) {
        if (net_seen[n] == stamp) kept.push_back(n);
        else in_cone[n] = 0;
    }
    cone.swap(kept);
    bool reached = false;
    for (int n : roots)
        if (in_cone[n] == stamp) reached = true;
    if (!reached) return false;

    // faulty gates: every driver of a cone net but the stem itself
    for (int n : cone) {
        if (fault->kind == SiteKind::Stem && n == fault->net) continue;
        if (d.nets[n].source == NetSource::Gate) cone_gates.push_back(d.nets[n].gate);
    }

    // good fan-in of the cone nets and of the faulty gates' inputs
    std::vector<int> stack;
    auto want = [&](int n) {
        if (in_fanin[n] == stamp) return;
        in_fanin[n] = stamp;
        stack.push_back(n);
    };
    for (int n : cone) want(n);
    for (int g : cone_gates)
        for (int k = 0; k < d.gates[g].count; k++) want(d.gate_nets[d.gates[g].first + k]);
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if ((m->one[n] | m->zero[n]) & 1) continue;
        const Net &x = d.nets[n];
        if (x.source != NetSource::Gate) {
            sources.push_back(n);
            continue;
        }
        fanin_gates.push_back(x.gate);
        const Gate &g = d.gates[x.gate];
        for (int k = 0; k < g.count; k++) want(d.gate_nets[g.first + k]);
    }
    auto by_level = [&](int a, int b) {
        int la = d.gates[a].level, lb = d.gates[b].level;
        return la != lb ? la < lb : a < b;
    };
    std::sort(fanin_gates.begin(), fanin_gates.end(), by_level);
    std::sort(cone_gates.begin(), cone_gates.end(), by_level);
    std::sort(sources.begin(), sources.end());
    return true;
}

// ============================================================================
// Encoding
// ============================================================================

void CompleteSearch::clause(std::initializer_list<int> lits) {
    clause_count++;
    solver->add_clause(lits);
}

void CompleteSearch::clause(const std::vector<int> &lits) {
    clause_count++;
    solver->add_clause(lits.data(), (int)lits.size());
}

// Literal that is true when the net has this value in the good or faulty copy
int CompleteSearch::rail(int net, int value, bool faulty) const {
    if (faulty && in_cone[net] == stamp) return value ? bad1[net] : bad0[net];
    if (m->one[net] & 1) return value ? true_lit : negate(true_lit);
    if (m->zero[net] & 1) return value ? negate(true_lit) : true_lit;
    return value ? good1[net] : good0[net];
}

// Each implicant implies its value. In three values the output rail also
// implies one of its implicants, through a variable for each implicant of
// two or more literals.
void CompleteSearch::encode_gate(int g, bool faulty) {
    const Gate &gate = d.gates[g];
    const Func &fn = d.funcs->funcs[gate.func];
    int out = gate.out;
    int o1 = literal(solver->new_var());
    int o0 = dual ? literal(solver->new_var()) : negate(o1);
    (faulty ? bad1 : good1)[out] = o1;
    (faulty ? bad0 : good0)[out] = o0;
    if (dual) clause({negate(o1), negate(o0)});

    int input_rail[2][16];
    for (int k = 0; k < gate.count; k++) {
        int stuck = faulty ? injected(g, k) : -1;
        for (int v = 0; v < 2; v++) {
            if (stuck >= 0) input_rail[v][k] = stuck == v ? true_lit : negate(true_lit);
            else input_rail[v][k] = rail(d.gate_nets[gate.first + k], v, faulty);
        }
    }
    std::vector<int> lits, cover;
    for (int v = 0; v < 2; v++) {
        int output = v ? o1 : o0;
        cover.assign(1, negate(output));
        bool always = false;
        for (const Term &t : v ? fn.primes_one : fn.primes_zero) {
            lits.clear();
            bool possible = true;
            for (int k = 0; k < gate.count; k++) {
                int r = ((t.pos >> k) & 1) ? input_rail[1][k] : ((t.neg >> k) & 1) ? input_rail[0][k] : -1;
                if (r < 0 || r == true_lit) continue;
                if (r == negate(true_lit)) possible = false;
                lits.push_back(r);
            }
            if (!possible) continue;
            std::vector<int> implies;
            for (int r : lits) implies.push_back(negate(r));
            implies.push_back(output);
            clause(implies);
            if (!dual || always) continue;
            if (lits.empty()) {
                always = true;
            } else if (lits.size() == 1) {
                cover.push_back(lits[0]);
            } else {
                int term = literal(solver->new_var());
                for (int r : lits) clause({negate(term), r});
                cover.push_back(term);
            }
        }
        if (dual && !always) clause(cover);
    }
}

void CompleteSearch::encode() {
    true_lit = literal(solver->new_var());
    clause({true_lit});
    capture = d.clocks.size() > 1 ? literal(solver->new_var()) : -1;

    for (int n : sources) {
        Source s = source_of(n);
        if (s == SourceFree) {
            good1[n] = literal(solver->new_var());
            good0[n] = negate(good1[n]);
        } else if (s == SourceX) {
            good1[n] = good0[n] = negate(true_lit);
        } else {
            good1[n] = s == SourceConst1 ? true_lit : negate(true_lit);
            good0[n] = negate(good1[n]);
        }
    }
    for (int g : fanin_gates) encode_gate(g, false);
    if (fault->kind == SiteKind::Stem) {
        bad1[fault->net] = fault->stuck ? true_lit : negate(true_lit);
        bad0[fault->net] = negate(bad1[fault->net]);
    }
    for (int g : cone_gates) encode_gate(g, true);

    // an active path from the fault to an observation point, each net on it
    // known and different in the two copies
    for (int n : cone) active[n] = literal(solver->new_var());
    for (int n : cone) {
        int a = negate(active[n]);
        int g1 = rail(n, 1, false), g0 = rail(n, 0, false), f1 = rail(n, 1, true), f0 = rail(n, 0, true);
        if (dual) {
            clause({a, g1, g0});
            clause({a, f1, f0});
        }
        clause({a, negate(g1), negate(f1)});
        clause({a, negate(g0), negate(f0)});
        int o = observed(n);
        if (o == -2) continue;
        std::vector<int> next{a};
        if (o >= 0) {
            if (capture >= 0) next.push_back(o ? capture : negate(capture));
            else if (o == 0) continue;
        }
        for (int g : d.nets[n].fanout) {
            int out = d.gates[g].out;
            if (in_cone[out] == stamp) next.push_back(active[out]);
        }
        std::sort(next.begin() + 1, next.end());
        next.erase(std::unique(next.begin() + 1, next.end()), next.end());
        clause(next);
    }
    if (fault->kind == SiteKind::Stem) {
        clause({active[fault->net]});
    } else {
        std::vector<int> start;
        for (const Injection &j : fault->injections) {
            int out = d.gates[j.gate].out;
            if (in_cone[out] == stamp) start.push_back(active[out]);
        }
        std::sort(start.begin(), start.end());
        start.erase(std::unique(start.begin(), start.end()), start.end());
        clause(start);
    }
}

Solver::Result CompleteSearch::query(Policy p, bool dual_rail, SearchResult &r) {
    policy = p;
    dual = dual_rail;
    switch (p) {
    case Policy::Test:
    case Policy::TestFlopsFree: m = &setups[(int)Mode::Test]; break;
    case Policy::Transparent: m = &setups[(int)Mode::Transparent]; break;
    case Policy::Relaxed: m = &setups[(int)Mode::Relaxed]; break;
    case Policy::Sequential: m = &setups[(int)Mode::Sequential]; break;
    }
    long budget = limit - r.conflicts;
    if (budget <= 0) return Solver::Limit;

    Solver s;
    solver = &s;
    clause_count = 0;
    Solver::Result result;
    if (fault->kind == SiteKind::OutputPort) {
        if (++stamp == 0) stamp = 1;
        true_lit = literal(s.new_var());
        clause({true_lit});
        sources.clear();
        fanin_gates.clear();
        cone.clear();
        std::vector<int> stack{fault->net};
        in_fanin[fault->net] = stamp;
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if ((m->one[n] | m->zero[n]) & 1) continue;
            const Net &x = d.nets[n];
            if (x.source != NetSource::Gate) {
                sources.push_back(n);
                continue;
            }
            fanin_gates.push_back(x.gate);
            const Gate &g = d.gates[x.gate];
            for (int k = 0; k < g.count; k++) {
                int in = d.gate_nets[g.first + k];
                if (in_fanin[in] != stamp) {
                    in_fanin[in] = stamp;
                    stack.push_back(in);
                }
            }
        }
        std::sort(fanin_gates.begin(), fanin_gates.end(), [&](int a, int b) {
            return d.gates[a].level != d.gates[b].level ? d.gates[a].level < d.gates[b].level : a < b;
        });
        std::sort(sources.begin(), sources.end());
        capture = -1;
        for (int n : sources) {
            Source src = source_of(n);
            if (src == SourceFree) good1[n] = literal(s.new_var()), good0[n] = negate(good1[n]);
            else if (src == SourceX) good1[n] = good0[n] = negate(true_lit);
            else good1[n] = src == SourceConst1 ? true_lit : negate(true_lit), good0[n] = negate(good1[n]);
        }
        for (int g : fanin_gates) encode_gate(g, false);
        clause({rail(fault->net, !fault->stuck, false)});
    } else if (!regions()) {
        solver = nullptr;
        return Solver::Unsat;
    } else {
        encode();
    }
    if (r.variables == 0) {
        r.variables = s.vars();
        r.clauses = clause_count;
    }
    result = s.solve(budget);
    r.conflicts += s.conflicts;
    if (result == Solver::Sat && p == Policy::Test) {
        if (!extract(r.test)) result = Solver::Limit;
    }
    solver = nullptr;
    return result;
}

// ============================================================================
// Test cube from a model
// ============================================================================

// A known value is justified by one implicant that the model satisfies, so
// the sources collected give the same values in three-valued simulation.
bool CompleteSearch::justify(int net, bool faulty, int value) {
    if (faulty && in_cone[net] != stamp) faulty = false;
    uint32_t &mark = needed[2 * net + (faulty ? 1 : 0)];
    if (mark == stamp) return true;
    mark = stamp;
    if (faulty && fault->kind == SiteKind::Stem && net == fault->net) return true;
    if (!faulty && ((m->one[net] | m->zero[net]) & 1)) return true;
    const Net &x = d.nets[net];
    if (x.source != NetSource::Gate) {
        if (source_of(net) != SourceFree) return false;
        cube.push_back({net, value});
        return true;
    }
    const Gate &gate = d.gates[x.gate];
    const Func &fn = d.funcs->funcs[gate.func];
    auto input_value = [&](int k) {
        int stuck = faulty ? injected(x.gate, k) : -1;
        if (stuck >= 0) return stuck;
        int in = d.gate_nets[gate.first + k];
        if (lit_true(rail(in, 1, faulty))) return 1;
        if (lit_true(rail(in, 0, faulty))) return 0;
        return -1;
    };
    for (const Term &t : value ? fn.primes_one : fn.primes_zero) {
        bool satisfied = true;
        for (int k = 0; k < gate.count && satisfied; k++) {
            int want = ((t.pos >> k) & 1) ? 1 : ((t.neg >> k) & 1) ? 0 : -1;
            if (want >= 0 && input_value(k) != want) satisfied = false;
        }
        if (!satisfied) continue;
        for (int k = 0; k < gate.count; k++) {
            int want = ((t.pos >> k) & 1) ? 1 : ((t.neg >> k) & 1) ? 0 : -1;
            if (want < 0 || (faulty && injected(x.gate, k) >= 0)) continue;
            if (!justify(d.gate_nets[gate.first + k], faulty, want)) return false;
        }
        return true;
    }
    return false;
}

bool CompleteSearch::extract(PodemResult &test) {
    int domain = capture >= 0 && lit_true(capture) ? 1 : 0;
    auto value = [&](int n, bool faulty) {
        if (lit_true(rail(n, 1, faulty))) return 1;
        if (lit_true(rail(n, 0, faulty))) return 0;
        return -1;
    };
    cube.clear();
    if (fault->kind == SiteKind::OutputPort) {
        if (value(fault->net, false) != !fault->stuck) return false;
        if (!justify(fault->net, false, !fault->stuck)) return false;
        test.domains = 4;
    } else {
        int best = -1;
        for (int n : cone) {
            int o = observed(n);
            if (o == -1 || (o >= 0 && o != domain)) continue;
            int g = value(n, false), f = value(n, true);
            if (g < 0 || f < 0 || g == f) continue;
            if (best < 0 || (o == -2 && observed(best) != -2)) best = n;
        }
        if (best < 0) return false;
        if (!justify(best, false, value(best, false)) || !justify(best, true, value(best, true))) return false;
        test.domains = observed(best) == -2 ? 4 : 1 << domain;
    }
    std::sort(cube.begin(), cube.end());
    test.status = PodemResult::Found;
    test.cube = cube;
    return true;
}

// ============================================================================
// Queries of one fault
// ============================================================================

SearchResult CompleteSearch::run(const Fault &f) {
    fault = &f;
    SearchResult r;
    Solver::Result a = query(Policy::Test, true, r);
    if (a == Solver::Sat) {
        r.outcome = SearchOutcome::Test;
        r.cls = DT;
        return r;
    }
    if (a == Solver::Limit) {
        r.outcome = SearchOutcome::Limit;
        r.reason = "aborted, search limit";
        return r;
    }

    // no test with the unknown values as X: free them
    Solver::Result b = query(Policy::Transparent, false, r);
    if (b == Solver::Limit) {
        r.outcome = SearchOutcome::Limit;
        r.reason = "aborted, search limit";
        return r;
    }
    if (b == Solver::Sat) {
        r.outcome = SearchOutcome::NeedsUnknown;
        r.cls = AU;
        Solver::Result c = query(Policy::TestFlopsFree, true, r);
        if (c == Solver::Sat) {
            r.reason = "needs unknown flops or scan inputs";
        } else if (c == Solver::Unsat) {
            r.reason = "needs macros";
            r.shadow = true;
        } else {
            r.reason = "needs unknown values";
        }
        return r;
    }

    // untestable whatever the unknown values: blocked, seen at the controller
    // only, or redundant
    Solver::Result c = query(Policy::Relaxed, false, r);
    if (c != Solver::Unsat) {
        r.outcome = SearchOutcome::Blocked;
        r.cls = UT_BLOCKED;
        r.reason = c == Solver::Sat ? "blocked by test constraints" : "untestable in test mode, search limit when relaxed";
        return r;
    }
    Solver::Result s = query(Policy::Sequential, false, r);
    if (s == Solver::Unsat) {
        r.outcome = SearchOutcome::Redundant;
        r.cls = UT_REDUNDANT;
        r.reason = "redundant, complete search";
    } else {
        r.outcome = SearchOutcome::NeedsUnknown;
        r.cls = AU;
        r.reason = s == Solver::Sat ? "observed at the controller only" : "observed at the controller only, aborted";
    }
    return r;
}
