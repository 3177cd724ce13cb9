// ----------------------------------------------------------------------------
// podem.cpp  Deterministic test generation (PODEM)
// ----------------------------------------------------------------------------

#include "podem.h"

#include "sim.h"

#include <algorithm>

namespace {

int add_cost(int a, int b) { return (a >= COST_INF || b >= COST_INF) ? COST_INF : std::min(COST_INF, a + b); }

} // namespace

// ============================================================================
// Mode setup
// ============================================================================

void ModeSetup::build(const Design &d, Mode md, const std::vector<int> &capture_observe) {
    mode = md;
    size_t n = d.nets.size();
    controllable.assign(n, 0);
    observe = capture_observe;
    bool transparent = md != Mode::Test;
    bool free_holds = md == Mode::Relaxed || md == Mode::Sequential;
    bool relaxed = free_holds || md == Mode::Tied;

    std::vector<Word> v(n);
    for (size_t i = 0; i < n; i++) {
        const Net &net = d.nets[i];
        Word w;
        switch (net.source) {
        case NetSource::Const0: w = word_const(0); break;
        case NetSource::Const1: w = word_const(1); break;
        case NetSource::Unknown:
            if (transparent) controllable[i] = 1;
            break;
        case NetSource::Input: {
            const Port &p = d.ports[net.input_port];
            if (p.role == PortRole::Free) controllable[i] = 1;
            else if (p.role == PortRole::Hold) {
                if (free_holds) controllable[i] = 1;
                else w = word_const(p.hold_value);
            } else if (p.role == PortRole::ScanEnable) {
                if (relaxed) controllable[i] = 1;
                else w = word_const(0);
            } else if (p.role == PortRole::Clock) {
                w = word_const(0);
            } else if (p.role == PortRole::ScanIn) {
                if (transparent) controllable[i] = 1;
            }
            break;
        }
        case NetSource::State: {
            const Flop &f = d.flops[net.flop];
            if (f.scan) controllable[i] = 1;
            else if (relaxed || (transparent && f.held_value < 0)) controllable[i] = 1;
            else if (f.held_value >= 0) w = word_const(f.held_value);
            break;
        }
        default: break;
        }
        v[i] = w;
    }
    evaluate(d, v);
    one.assign(n, 0);
    zero.assign(n, 0);
    for (size_t i = 0; i < n; i++) {
        if (controllable[i]) continue;
        one[i] = (v[i].one & 1) ? 3 : 0;
        zero[i] = (v[i].zero & 1) ? 3 : 0;
    }

    if (transparent) {
        for (const Cell &c : d.cells) {
            if (c.role != CellRole::Macro) continue;
            for (int k = 0; k < c.pin_count; k++) {
                const CellPin &p = d.pins[c.first_pin + k];
                if (!p.output && !d.clock_net[p.net] && observe[p.net] == -1) observe[p.net] = 2;
            }
        }
    }
    if (md == Mode::Sequential)
        for (const Flop &f : d.flops)
            if (!f.scan) observe[f.next] = 2;

    // controllability
    cost0.assign(n, COST_INF);
    cost1.assign(n, COST_INF);
    for (size_t i = 0; i < n; i++) {
        if (d.nets[i].source == NetSource::Gate) continue;
        if (controllable[i]) {
            cost0[i] = cost1[i] = 1;
        } else {
            if (zero[i] & 1) cost0[i] = 0;
            if (one[i] & 1) cost1[i] = 0;
        }
    }
    for (int g : d.order) {
        const Gate &gate = d.gates[g];
        const Func &f = d.funcs->funcs[gate.func];
        for (int w = 0; w < 2; w++) {
            int best = COST_INF;
            for (const Term &t : w ? f.primes_one : f.primes_zero) {
                int c = 0;
                for (int k = 0; k < gate.count && c < COST_INF; k++) {
                    int net = d.gate_nets[gate.first + k];
                    if ((t.pos >> k) & 1) c = add_cost(c, cost1[net]);
                    if ((t.neg >> k) & 1) c = add_cost(c, cost0[net]);
                }
                best = std::min(best, c);
            }
            (w ? cost1 : cost0)[gate.out] = add_cost(best, best < COST_INF ? 1 : 0);
        }
    }

    // observability: the cheapest implicant through the input, over its other literals
    observability.assign(n, COST_INF);
    for (size_t i = 0; i < n; i++)
        if (observe[i] != -1) observability[i] = 0;
    for (auto it = d.order.rbegin(); it != d.order.rend(); ++it) {
        const Gate &gate = d.gates[*it];
        int out = observability[gate.out];
        if (out >= COST_INF) continue;
        const Func &f = d.funcs->funcs[gate.func];
        for (int k = 0; k < gate.count; k++) {
            int best = COST_INF;
            for (int w = 0; w < 2; w++)
                for (const Term &t : w ? f.primes_one : f.primes_zero) {
                    if (!(((t.pos | t.neg) >> k) & 1)) continue;
                    int c = 0;
                    for (int j = 0; j < gate.count && c < COST_INF; j++) {
                        if (j == k) continue;
                        int net = d.gate_nets[gate.first + j];
                        if ((t.pos >> j) & 1) c = add_cost(c, cost1[net]);
                        if ((t.neg >> j) & 1) c = add_cost(c, cost0[net]);
                    }
                    best = std::min(best, c);
                }
            int net = d.gate_nets[gate.first + k];
            observability[net] = std::min(observability[net], add_cost(out, add_cost(best, 1)));
        }
    }

    // distance to an observation
    distance.assign(n, COST_INF);
    for (size_t i = 0; i < n; i++)
        if (observe[i] != -1) distance[i] = 0;
    for (auto it = d.order.rbegin(); it != d.order.rend(); ++it) {
        const Gate &gate = d.gates[*it];
        int dist = distance[gate.out];
        if (dist >= COST_INF) continue;
        for (int k = 0; k < gate.count; k++) {
            int net = d.gate_nets[gate.first + k];
            distance[net] = std::min(distance[net], dist + 1);
        }
    }
}

// ============================================================================
// Search
// ============================================================================

Podem::Podem(const Design &design, const ModeSetup &setup) : d(design), m(setup) {
    one = m.one;
    zero = m.zero;
    buckets.assign(d.max_level + 2, {});
    gate_mark.assign(d.gates.size(), 0);
    net_mark.assign(d.nets.size(), 0);
    no_fault.kind = SiteKind::Unobserved;
}

void Podem::set(int n, uint8_t o, uint8_t z) {
    if (one[n] == o && zero[n] == z) return;
    trail.push_back({n, one[n], zero[n]});
    one[n] = o;
    zero[n] = z;
}

void Podem::undo(size_t mark) {
    while (trail.size() > mark) {
        const TrailEntry &e = trail.back();
        one[e.net] = e.one;
        zero[e.net] = e.zero;
        trail.pop_back();
    }
}

Word Podem::gate_value(int g) {
    const Gate &gate = d.gates[g];
    Word in[16];
    for (int k = 0; k < gate.count; k++) {
        int net = d.gate_nets[gate.first + k];
        in[k].one = one[net];
        in[k].zero = zero[net];
    }
    if (fault->kind == SiteKind::Branch)
        for (const Injection &j : fault->injections)
            if (j.gate == g) {
                if (fault->stuck) {
                    in[j.input].one |= 2;
                    in[j.input].zero &= ~2ull;
                } else {
                    in[j.input].zero |= 2;
                    in[j.input].one &= ~2ull;
                }
            }
    Word out = d.funcs->funcs[gate.func].eval(in);
    out.one &= 3;
    out.zero &= 3;
    if (fault->kind == SiteKind::Stem && gate.out == fault->net) {
        if (fault->stuck) {
            out.one |= 2;
            out.zero &= ~2ull;
        } else {
            out.zero |= 2;
            out.one &= ~2ull;
        }
    }
    return out;
}

void Podem::propagate(int low, int high) {
    for (int level = low; level <= high; level++) {
        std::vector<int> &bucket = buckets[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            int g = bucket[i];
            gate_mark[g] = 0;
            Word v = gate_value(g);
            int out = d.gates[g].out;
            if (one[out] == v.one && zero[out] == v.zero) continue;
            set(out, (uint8_t)v.one, (uint8_t)v.zero);
            for (int h : d.nets[out].fanout) {
                if (gate_mark[h]) continue;
                gate_mark[h] = 1;
                int lv = d.gates[h].level;
                buckets[lv].push_back(h);
                high = std::max(high, lv);
            }
        }
        bucket.clear();
    }
}

void Podem::imply_from_net(int n) {
    int low = d.max_level + 1, high = 0;
    for (int g : d.nets[n].fanout) {
        if (gate_mark[g]) continue;
        gate_mark[g] = 1;
        int lv = d.gates[g].level;
        buckets[lv].push_back(g);
        low = std::min(low, lv);
        high = std::max(high, lv);
    }
    if (low <= high) propagate(low, high);
}

void Podem::imply_gates(const std::vector<int> &gs) {
    int low = d.max_level + 1, high = 0;
    for (int g : gs) {
        if (gate_mark[g]) continue;
        gate_mark[g] = 1;
        int lv = d.gates[g].level;
        buckets[lv].push_back(g);
        low = std::min(low, lv);
        high = std::max(high, lv);
    }
    if (low <= high) propagate(low, high);
}

void Podem::assign(int net, int value) {
    uint8_t o = value ? 3 : 0, z = value ? 0 : 3;
    if (fault->kind == SiteKind::Stem && net == fault->net) {
        o = (uint8_t)((o & 1) | (fault->stuck ? 2 : 0));
        z = (uint8_t)((z & 1) | (fault->stuck ? 0 : 2));
    }
    set(net, o, z);
    imply_from_net(net);
}

// False when the site is stuck at its own good value; net >= 0 asks for it
bool Podem::activation(int &net, int &value) {
    int g = good(fault->net);
    if (g == fault->stuck) return false;
    if (g < 0) {
        net = fault->net;
        value = !fault->stuck;
    } else {
        net = -1;
    }
    return true;
}

void Podem::frontier(std::vector<int> &gates, bool &observed, int &domains) {
    gates.clear();
    observed = false;
    domains = 0;
    if (++stamp == 0) {
        std::fill(net_mark.begin(), net_mark.end(), 0);
        stamp = 1;
    }
    std::vector<int> stack;
    auto visit_gate = [&](int g) {
        int out = d.gates[g].out;
        if (has_diff(out)) {
            if (net_mark[out] != stamp) {
                net_mark[out] = stamp;
                stack.push_back(out);
            }
        } else if (!fully_known(out)) {
            gates.push_back(g);
        }
    };
    if (fault->kind == SiteKind::Stem) {
        if (has_diff(fault->net)) {
            net_mark[fault->net] = stamp;
            stack.push_back(fault->net);
        }
    } else {
        for (const Injection &j : fault->injections) visit_gate(j.gate);
    }
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        int o = m.observe[n];
        if (o != -1) {
            observed = true;
            domains |= o == -2 ? 4 : o == 2 ? 8 : (1 << o);
        }
        for (int g : d.nets[n].fanout) visit_gate(g);
    }
    std::sort(gates.begin(), gates.end());
    gates.erase(std::unique(gates.begin(), gates.end()), gates.end());
}

bool Podem::x_path(const std::vector<int> &gates) {
    if (++stamp == 0) {
        std::fill(net_mark.begin(), net_mark.end(), 0);
        stamp = 1;
    }
    std::vector<int> stack;
    for (int g : gates) stack.push_back(d.gates[g].out);
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (net_mark[n] == stamp) continue;
        net_mark[n] = stamp;
        if (fully_known(n) && !has_diff(n)) continue;
        if (m.observe[n] != -1) return true;
        for (int g : d.nets[n].fanout) stack.push_back(d.gates[g].out);
    }
    return false;
}

bool Podem::backtrace(int net, int value, int &source, int &source_value) {
    for (int guard = 0; guard < 100000; guard++) {
        const Net &n = d.nets[net];
        if (n.source != NetSource::Gate) {
            if (!m.controllable[net] || known_good(net)) return false;
            source = net;
            source_value = value;
            return true;
        }
        const Gate &gate = d.gates[n.gate];
        const Func &f = d.funcs->funcs[gate.func];
        int best = COST_INF, best_net = -1, best_value = 0;
        for (const Term &t : value ? f.primes_one : f.primes_zero) {
            int c = 0, hard = -1, hard_net = -1, hard_value = 0;
            bool ok = true;
            for (int k = 0; k < gate.count && ok; k++) {
                int lit = ((t.pos >> k) & 1) ? 1 : ((t.neg >> k) & 1) ? 0 : -1;
                if (lit < 0) continue;
                int in = d.gate_nets[gate.first + k];
                int gv = good(in);
                if (gv >= 0) {
                    if (gv != lit) ok = false;
                    continue;
                }
                int cc = noise(lit ? m.cost1[in] : m.cost0[in]);
                c = add_cost(c, cc);
                if (cc > hard) {
                    hard = cc;
                    hard_net = in;
                    hard_value = lit;
                }
            }
            if (!ok || hard_net < 0 || c >= COST_INF) continue;
            if (c < best) {
                best = c;
                best_net = hard_net;
                best_value = hard_value;
            }
        }
        if (best_net < 0) return false;
        net = best_net;
        value = best_value;
    }
    return false;
}

bool Podem::any_source(int net, int &source) {
    if (++stamp == 0) {
        std::fill(net_mark.begin(), net_mark.end(), 0);
        stamp = 1;
    }
    std::vector<int> stack{net};
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (net_mark[n] == stamp || known_good(n)) continue;
        net_mark[n] = stamp;
        const Net &x = d.nets[n];
        if (x.source != NetSource::Gate) {
            if (m.controllable[n]) {
                source = n;
                return true;
            }
            continue;
        }
        const Gate &gate = d.gates[x.gate];
        for (int k = gate.count - 1; k >= 0; k--) stack.push_back(d.gate_nets[gate.first + k]);
    }
    return false;
}

bool Podem::propagation_objective(int g, int &net, int &value) {
    const Gate &gate = d.gates[g];
    const Func &f = d.funcs->funcs[gate.func];
    Word in[16];
    std::vector<int> free_inputs;
    for (int k = 0; k < gate.count; k++) {
        int n = d.gate_nets[gate.first + k];
        in[k].one = one[n];
        in[k].zero = zero[n];
        if (!known_good(n) && m.controllable[n] + (d.nets[n].source == NetSource::Gate) > 0) free_inputs.push_back(k);
    }
    if (fault->kind == SiteKind::Branch)
        for (const Injection &j : fault->injections)
            if (j.gate == g) {
                in[j.input].one = (in[j.input].one & 1) | (fault->stuck ? 2 : 0);
                in[j.input].zero = (in[j.input].zero & 1) | (fault->stuck ? 0 : 2);
            }
    int nx = (int)free_inputs.size();
    if (nx == 0 || nx > 12) return false;
    auto propagates = [&](uint32_t c) {
        Word t[16];
        for (int k = 0; k < gate.count; k++) t[k] = in[k];
        for (int i = 0; i < nx; i++) {
            int k = free_inputs[i];
            int bit = (c >> i) & 1;
            // assigned in the good machine; the faulty machine keeps a known value
            uint8_t fo = (t[k].one >> 1) & 1, fz = (t[k].zero >> 1) & 1;
            bool faulty_known = fo || fz;
            t[k].one = bit ? 1 : 0;
            t[k].zero = bit ? 0 : 1;
            if (faulty_known) {
                t[k].one |= fo << 1;
                t[k].zero |= fz << 1;
            } else {
                t[k].one |= bit ? 2 : 0;
                t[k].zero |= bit ? 0 : 2;
            }
        }
        Word o = f.eval(t);
        return ((o.one & 1) && (o.zero & 2)) || ((o.zero & 1) && (o.one & 2));
    };
    int best = COST_INF;
    uint32_t best_c = 0;
    for (uint32_t c = 0; c < (1u << nx); c++) {
        if (!propagates(c)) continue;
        int cost = 0;
        for (int i = 0; i < nx; i++) {
            int n = d.gate_nets[gate.first + free_inputs[i]];
            cost = add_cost(cost, ((c >> i) & 1) ? m.cost1[n] : m.cost0[n]);
        }
        if (cost < best) {
            best = cost;
            best_c = c;
        }
    }
    if (best >= COST_INF) return false;
    int pick = -1, hard = -1;
    for (int i = 0; i < nx; i++) {
        if (propagates(best_c ^ (1u << i))) continue;
        int n = d.gate_nets[gate.first + free_inputs[i]];
        int cc = ((best_c >> i) & 1) ? m.cost1[n] : m.cost0[n];
        if (cc > hard) {
            hard = cc;
            pick = i;
        }
    }
    if (pick < 0) pick = 0;
    net = d.gate_nets[gate.first + free_inputs[pick]];
    value = (best_c >> pick) & 1;
    return true;
}

void Podem::preset(int net, int value) {
    fault = &no_fault;
    if (known_good(net)) return;
    set(net, value ? 3 : 0, value ? 0 : 3);
    imply_from_net(net);
}

void Podem::clear_presets() { undo(0); }

PodemResult Podem::run(const Fault &f, int limit) {
    fault = &f;
    PodemResult r;
    const size_t base = trail.size();

    // fault effect
    if (f.kind == SiteKind::Stem) {
        uint8_t o = (uint8_t)((one[f.net] & 1) | (f.stuck ? 2 : 0));
        uint8_t z = (uint8_t)((zero[f.net] & 1) | (f.stuck ? 0 : 2));
        set(f.net, o, z);
        imply_from_net(f.net);
    } else if (f.kind == SiteKind::Branch) {
        std::vector<int> gs;
        for (const Injection &j : f.injections) gs.push_back(j.gate);
        imply_gates(gs);
    }

    std::vector<Decision> stack;
    std::vector<int> dfront;
    for (;;) {
        bool conflict = false;
        int objective_net = -1, objective_value = 0;
        if (f.kind == SiteKind::OutputPort) {
            int g = good(f.net);
            if (g == !f.stuck) {
                r.status = PodemResult::Found;
                r.domains = 4;
                break;
            }
            if (g == f.stuck) conflict = true;
            else {
                objective_net = f.net;
                objective_value = !f.stuck;
            }
        } else if (!activation(objective_net, objective_value)) {
            conflict = true;
        } else if (objective_net < 0) {
            bool observed;
            int domains;
            frontier(dfront, observed, domains);
            if (observed) {
                r.status = PodemResult::Found;
                r.domains = domains;
                break;
            }
            if (dfront.empty() || !x_path(dfront)) {
                conflict = true;
            } else {
                int best = -1, best_distance = COST_INF;
                for (int g : dfront) {
                    int dist = noise(by_observability ? m.observability[d.gates[g].out] : m.distance[d.gates[g].out]);
                    if (dist < best_distance) {
                        best_distance = dist;
                        best = g;
                    }
                }
                if (best < 0 || !propagation_objective(best, objective_net, objective_value)) {
                    bool found = false;
                    for (int g : dfront)
                        if (g != best && propagation_objective(g, objective_net, objective_value)) {
                            found = true;
                            break;
                        }
                    if (!found) conflict = true;
                }
            }
        }
        if (!conflict) {
            int source = -1, source_value = 0;
            if (!backtrace(objective_net, objective_value, source, source_value)) {
                if (any_source(objective_net, source)) source_value = objective_value;
                else source = -1;
            }
            if (source >= 0) {
                stack.push_back({source, source_value, false, trail.size()});
                assign(source, source_value);
                continue;
            }
            conflict = true;
        }

        // backtrack
        bool resumed = false;
        while (!stack.empty()) {
            Decision &top = stack.back();
            undo(top.mark);
            if (!top.flipped) {
                top.flipped = true;
                top.value ^= 1;
                r.backtracks++;
                if (r.backtracks > limit) {
                    r.status = PodemResult::Aborted;
                    undo(base);
                    return r;
                }
                assign(top.net, top.value);
                resumed = true;
                break;
            }
            stack.pop_back();
        }
        if (!resumed) {
            r.status = PodemResult::Untestable;
            undo(base);
            return r;
        }
    }
    for (const Decision &dc : stack) r.cube.push_back({dc.net, dc.value});
    undo(base);
    return r;
}
