// ----------------------------------------------------------------------------
// flow.cpp  ATPG steps from netlist to patterns and classes
// ----------------------------------------------------------------------------

#include "flow.h"

#include "util.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdarg>
#include <fstream>
#include <functional>
#include <memory>
#include <map>
#include <mutex>
#include <set>
#include <sstream>
#include <thread>

namespace {

double now() {
    return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

// '*' matches any run of characters; every other character stands for itself
bool wildcard_match(const std::string &pattern, const std::string &text) {
    size_t p = 0, t = 0, star = std::string::npos, resume = 0;
    while (t < text.size()) {
        if (p < pattern.size() && pattern[p] == '*') {
            star = p++;
            resume = t;
        } else if (p < pattern.size() && pattern[p] == text[t]) {
            p++;
            t++;
        } else if (star != std::string::npos) {
            p = star + 1;
            t = ++resume;
        } else {
            return false;
        }
    }
    while (p < pattern.size() && pattern[p] == '*') p++;
    return p == pattern.size();
}

template <class F> void parallel(int threads, int count, F fn) {
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t]() {
            for (;;) {
                int i = next++;
                if (i >= count) break;
                fn(t, i);
            }
        });
    for (auto &t : pool) t.join();
}

} // namespace

void Atpg::say(const char *fmt, ...) {
    char buffer[4096];
    va_list args;
    va_start(args, fmt);
    vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    fprintf(stderr, "%s\n", buffer);
    if (log) {
        fprintf(log, "%s\n", buffer);
        fflush(log);
    }
}

// ============================================================================
// Inputs
// ============================================================================

bool Atpg::read_inputs(std::string &error) {
    double t0 = now();
    lib.funcs = &funcs;
    if (!lib.read_files(opt.libs, opt.threads, error)) return false;
    for (auto &w : lib.warnings) notes.push_back(w);
    say("libraries: %zu files, %zu cells, %zu functions (%.1f s)", opt.libs.size(), lib.cells.size(),
        funcs.funcs.size(), now() - t0);

    t0 = now();
    if (!read_verilog(opt.netlist, opt.top, module, error)) return false;
    sha = sha256_file(opt.netlist);
    d.lib = &lib;
    d.funcs = &funcs;
    if (!d.build(module, opt.clocks, opt.scan_enable, opt.holds, error)) return false;
    say("netlist: %zu cells, %zu nets, %zu gates, %zu flops, %zu clock gates, %d levels (%.1f s)", d.cells.size(),
        d.nets.size(), d.gates.size(), d.flops.size(), d.clock_gates.size(), d.max_level, now() - t0);
    return true;
}

bool Atpg::trace(std::string &error) {
    // shift mode with every state and free input unknown
    std::vector<Word> v(d.nets.size());
    for (size_t i = 0; i < d.nets.size(); i++) {
        const Net &n = d.nets[i];
        if (n.source == NetSource::Const0) v[i] = word_const(0);
        else if (n.source == NetSource::Const1) v[i] = word_const(1);
        else if (n.source == NetSource::Input) {
            const Port &p = d.ports[n.input_port];
            if (p.role == PortRole::Hold) v[i] = word_const(p.hold_value);
            else if (p.role == PortRole::ScanEnable) v[i] = word_const(1);
            else if (p.role == PortRole::Clock) v[i] = word_const(0);
        } else if (n.source == NetSource::State && d.flops[n.flop].held_value >= 0) {
            v[i] = word_const(d.flops[n.flop].held_value);
        }
    }
    evaluate(d, v);
    shift_values = v;
    if (!d.trace_chains(v, error)) return false;
    for (const Chain &c : d.chains)
        say("chain %d: %s, %zu flops, parity %s", c.index, opt.clocks[c.domain].c_str(), c.flops.size(),
            c.parity ? "odd" : "even");
    if (!opt.chains.empty()) {
        if (!d.check_chain_report(opt.chains, error)) return false;
        say("chains agree with %s", opt.chains.c_str());
    }
    for (const Flop &f : d.flops)
        if (f.scan && f.held_value >= 0) {
            error = "flop " + d.cells[f.cell].name + " is listed as held but is on chain " + std::to_string(f.chain);
            return false;
        }

    for (size_t i = 0; i < d.flops.size(); i++) {
        if (d.flops[i].scan) continue;
        NonScanResult r;
        r.flop = (int)i;
        r.name = d.cells[d.flops[i].cell].name;
        const LibCell &lc = d.lib_cell(d.flops[i].cell);
        if (claimed_values[i] >= 0) {
            const Func &nf = funcs.funcs[lc.next_func];
            r.value = nf.value(0) == claimed_values[i] ? 0 : 1;
        }
        r.proven = d.flops[i].held_value >= 0;
        r.reason = claim_reasons[i];
        nonscan.push_back(r);
        say("non-scan %s: listed %s, %s", r.name.c_str(), r.value < 0 ? "-" : std::to_string(r.value).c_str(),
            r.proven ? "proven stable" : "not proven, taken as X");
    }

    // every scan flop must take SI in shift
    for (const Chain &c : d.chains)
        for (int fl : c.flops) {
            const Flop &f = d.flops[fl];
            const LibCell &lc = d.lib_cell(f.cell);
            Word se = v[d.pins[d.cells[f.cell].first_pin + lc.scan_enable_pin].net];
            Word en = f.enable >= 0 ? v[f.enable] : word_const(1);
            if (!(se.one & 1) || !(en.one & 1)) {
                error = "scan flop " + d.cells[f.cell].name + " does not shift with scan_en at 1";
                return false;
            }
        }
    for (auto &n : d.notes) notes.push_back(n);
    for (size_t i = 0; i < d.flops.size(); i++)
        if (d.flops[i].scan) scan_flops.push_back((int)i);
    for (size_t i = 0; i < d.ports.size(); i++)
        if (d.ports[i].input && d.ports[i].role == PortRole::Free) free_ports.push_back((int)i);
    for (auto &sv : opt.setup_values) {
        bool found = false;
        for (int p : free_ports)
            if (d.ports[p].name == sv.first) found = true;
        if (!found) {
            error = "setup value for " + sv.first + ", which is no free input";
            return false;
        }
    }
    return true;
}

// ============================================================================
// Non-scan flops
// ============================================================================

bool Atpg::prove_test_mode(std::string &error) {
    std::map<std::string, int> flop_by_name;
    for (size_t i = 0; i < d.flops.size(); i++) flop_by_name[d.cells[d.flops[i].cell].name] = (int)i;
    std::vector<int> claimed(d.flops.size(), -1);
    std::vector<std::string> reasons(d.flops.size());
    for (const std::string &path : opt.test_modes) {
        std::ifstream in(path);
        if (!in) {
            error = "cannot read " + path;
            return false;
        }
        std::string line;
        int number = 0;
        while (std::getline(in, line)) {
            number++;
            std::string reason;
            size_t hash = line.find('#');
            if (hash != std::string::npos) {
                reason = line.substr(hash + 1);
                line = line.substr(0, hash);
            }
            std::istringstream ls(line);
            std::string name, value;
            if (!(ls >> name)) continue;
            std::string where = path + ":" + std::to_string(number) + ": ";
            if (!(ls >> value) || (value != "0" && value != "1")) {
                error = where + "expected an instance and 0 or 1";
                return false;
            }

            // a name with '*' stands for every flop it matches, and must match one
            std::vector<int> matched;
            if (name.find('*') == std::string::npos) {
                auto it = flop_by_name.find(name);
                if (it != flop_by_name.end()) matched.push_back(it->second);
            } else {
                for (auto &x : flop_by_name)
                    if (wildcard_match(name, x.first)) matched.push_back(x.second);
            }
            if (matched.empty()) {
                error = where + name + " is no flop";
                return false;
            }
            for (int flop : matched) {
                // the listed value is the one captured from D; the model holds the state variable
                const std::string &flop_name = d.cells[d.flops[flop].cell].name;
                const LibCell &lc = d.lib_cell(d.flops[flop].cell);
                const Func &nf = funcs.funcs[lc.next_func];
                int di = -1;
                for (size_t k = 0; k < lc.data_inputs.size(); k++)
                    if (lc.data_inputs[k] == lc.data_pin) di = (int)k;
                if (di < 0 || lc.data_inputs.size() != 1) {
                    error = flop_name + ": only single-input flops can be held constant";
                    return false;
                }
                int state = nf.value(value == "1" ? 1u << di : 0);
                if (claimed[flop] >= 0 && claimed[flop] != state) {
                    error = where + flop_name + " is listed before with the other value";
                    return false;
                }
                claimed[flop] = state;
                size_t a = reason.find_first_not_of(' ');
                reasons[flop] = a == std::string::npos ? "" : reason.substr(a);
            }
        }
    }

    // greatest fixed point: drop every claim whose next state is not that value
    std::vector<int> held = claimed;
    for (int round = 0; round < 100; round++) {
        bool changed = false;
        for (int se = 0; se < 2; se++) {
            std::vector<Word> v(d.nets.size());
            for (size_t i = 0; i < d.nets.size(); i++) {
                const Net &n = d.nets[i];
                if (n.source == NetSource::Const0) v[i] = word_const(0);
                else if (n.source == NetSource::Const1) v[i] = word_const(1);
                else if (n.source == NetSource::Input) {
                    const Port &p = d.ports[n.input_port];
                    if (p.role == PortRole::Hold) v[i] = word_const(p.hold_value);
                    else if (p.role == PortRole::ScanEnable) v[i] = word_const(se);
                    else if (p.role == PortRole::Clock) v[i] = word_const(0);
                } else if (n.source == NetSource::State) {
                    int h = held[n.flop];
                    if (h >= 0) v[i] = word_const(h);
                }
            }
            evaluate(d, v);
            for (size_t i = 0; i < d.flops.size(); i++) {
                if (held[i] < 0) continue;
                Word nx = v[d.flops[i].next];
                int value = (nx.one & 1) ? 1 : (nx.zero & 1) ? 0 : -1;
                if (value != held[i]) {
                    held[i] = -1;
                    changed = true;
                }
            }
        }
        if (!changed) break;
    }
    for (size_t i = 0; i < d.flops.size(); i++) d.flops[i].held_value = held[i];
    claimed_values = claimed;
    claim_reasons = reasons;
    return true;
}

// ============================================================================
// Power-up
// ============================================================================

// Both clocks pulse every cycle from an unknown state, as in the pattern
// simulation: the reset cycles with every input at 0, one cycle with the held
// inputs but the request and the setup values applied, then the request until
// the acknowledge is strobed high, and the settling cycles from that one on.
// The test-mode power-up raises scan_en in every reset cycle but the last.
bool Atpg::simulate_power_up(std::string &error) {
    int request = -1, ack = -1;
    for (size_t i = 0; i < d.ports.size(); i++) {
        const Port &p = d.ports[i];
        if (p.input && p.name == opt.power_up_request) request = (int)i;
        if (!p.input && p.name == opt.power_up_ack) ack = (int)i;
    }
    if (request < 0 || d.ports[request].role != PortRole::Hold) {
        error = "power-up request " + opt.power_up_request + " is no held input";
        return false;
    }
    if (ack < 0 && opt.power_up_ack != "none") {
        error = "power-up acknowledge " + opt.power_up_ack + " is no output; give --power-up-ack none to skip the wake";
        return false;
    }

    std::vector<Word> state(d.flops.size()), v(d.nets.size());
    auto cycle = [&](int phase, int scan_enable) {
        for (size_t i = 0; i < d.nets.size(); i++) {
            const Net &n = d.nets[i];
            Word w;
            if (n.source == NetSource::Const0) w = word_const(0);
            else if (n.source == NetSource::Const1) w = word_const(1);
            else if (n.source == NetSource::State) w = state[n.flop];
            else if (n.source == NetSource::Input) {
                const Port &p = d.ports[n.input_port];
                int value = 0;
                if (phase > 0 && p.role == PortRole::Hold && (n.input_port != request || phase > 1)) value = p.hold_value;
                if (p.role == PortRole::ScanEnable) value = scan_enable;
                if (phase > 0)
                    for (auto &sv : opt.setup_values)
                        if (sv.first == p.name) value = sv.second;
                w = word_const(value);
            }
            v[i] = w;
        }
        evaluate(d, v);
    };
    auto edge = [&]() {
        for (size_t i = 0; i < d.flops.size(); i++)
            if (d.flops[i].domain >= 0) state[i] = v[d.flops[i].next];
    };

    // reset
    for (int c = 0; c < opt.power_up_reset; c++) {
        cycle(0, opt.test_mode_entry && c < opt.power_up_reset - 1);
        edge();
    }

    // release
    cycle(1, 0);
    edge();

    // wake
    power_up_wake = 0;
    if (ack >= 0)
        for (;;) {
            cycle(2, 0);
            const Word &w = v[d.ports[ack].net];
            if (w.one & 1) break;
            if (power_up_wake == opt.power_up_timeout) {
                error = opt.power_up_ack + " not high " + std::to_string(opt.power_up_timeout) +
                        " cycles after " + opt.power_up_request + " in the power-up simulation";
                return false;
            }
            edge();
            power_up_wake++;
        }

    // settling, the acknowledge cycle first
    for (int c = 0; c < opt.power_up_settle; c++) {
        if (c > 0 || ack < 0) cycle(2, 0);
        edge();
    }
    power_up_cycles = opt.power_up_reset + 1 + power_up_wake + opt.power_up_settle;
    std::string reset_text = std::to_string(opt.power_up_reset) + " in reset";
    if (opt.test_mode_entry)
        reset_text += " (scan_en high in the first " + std::to_string(opt.power_up_reset - 1) + ")";
    say("power-up: %d cycles, %s, 1 at release, %d until %s, %d after", power_up_cycles, reset_text.c_str(),
        power_up_wake, ack >= 0 ? (opt.power_up_ack + " rose").c_str() : "the wake without acknowledge",
        opt.power_up_settle);

    // The patterns take every proven flop at its held value from the first
    // shift on, so the power-up must leave it there. A flop still unknown is
    // refused too, since nothing else sets it before the first capture.
    std::vector<std::string> wrong;
    int held = 0;
    for (const NonScanResult &r : nonscan) {
        const Flop &f = d.flops[r.flop];
        if (f.held_value < 0) continue;
        held++;
        const Word &s = state[r.flop];
        int known = (s.one & 1) ? 1 : (s.zero & 1) ? 0 : -1;
        if (known == f.held_value) continue;
        const Func &nf = funcs.funcs[d.lib_cell(f.cell).next_func];
        std::string value = known < 0 ? "X" : (int)nf.value(0) == known ? "0" : "1";
        wrong.push_back(r.name + " at " + value + ", listed " + std::to_string(r.value));
    }
    if (!wrong.empty()) {
        error = "the power-up leaves " + std::to_string(wrong.size()) + " of " + std::to_string(held) +
                " held flops off their values: " + wrong[0];
        for (size_t k = 1; k < wrong.size() && k < 4; k++) error += "; " + wrong[k];
        if (wrong.size() > 4) error += "; ...";
        return false;
    }
    say("power-up: the %d held flops at their values", held);
    return true;
}

// ============================================================================
// Good machine
// ============================================================================

void Atpg::good_word(const std::vector<const TestPattern *> &pats, int scan_enable, std::vector<Word> &v,
                     CaptureWord &cw) {
    v.assign(d.nets.size(), Word{});
    cw = CaptureWord{};
    for (size_t b = 0; b < pats.size(); b++) {
        cw.valid |= 1ull << b;
        if (pats[b]->capture >= 0) cw.domain_mask[pats[b]->capture] |= 1ull << b;
    }
    for (size_t i = 0; i < d.nets.size(); i++) {
        const Net &n = d.nets[i];
        switch (n.source) {
        case NetSource::Const0: v[i] = word_const(0); break;
        case NetSource::Const1: v[i] = word_const(1); break;
        case NetSource::Input: {
            const Port &p = d.ports[n.input_port];
            if (p.role == PortRole::Hold) v[i] = word_const(p.hold_value);
            else if (p.role == PortRole::ScanEnable) v[i] = word_const(scan_enable);
            else if (p.role == PortRole::Clock) v[i] = word_const(0);
            else if (p.role == PortRole::Free) {
                Word w;
                for (size_t b = 0; b < pats.size(); b++) {
                    if (pats[b]->inputs[n.input_port]) w.one |= 1ull << b;
                    else w.zero |= 1ull << b;
                }
                v[i] = w;
            }
            break;
        }
        case NetSource::State: {
            const Flop &f = d.flops[n.flop];
            if (f.scan) {
                Word w;
                for (size_t b = 0; b < pats.size(); b++) {
                    if (pats[b]->state[n.flop]) w.one |= 1ull << b;
                    else w.zero |= 1ull << b;
                }
                v[i] = w;
            } else if (f.held_value >= 0) {
                v[i] = word_const(f.held_value);
            }
            break;
        }
        default: break;
        }
    }
    evaluate(d, v);
    cw.good = &v;
}

void Atpg::fault_simulate(const std::vector<const TestPattern *> &pats, std::vector<int> &targets,
                          std::vector<uint64_t> &masks, int scan_enable) {
    std::vector<Word> v;
    CaptureWord cw;
    good_word(pats, scan_enable, v, cw);
    masks.assign(targets.size(), 0);
    int threads = opt.threads;
    std::vector<FaultScratch> scratch(threads);
    for (auto &s : scratch) s.init(d);
    int n = (int)targets.size();
    int per = 64;
    int blocks = (n + per - 1) / per;
    parallel(threads, blocks, [&](int t, int b) {
        for (int i = b * per; i < std::min(n, (b + 1) * per); i++)
            masks[i] = detect(d, observe, faults.all[targets[i]], cw, scratch[t]);
    });
}

// ============================================================================
// Structural classes
// ============================================================================

void Atpg::classify_structure() {
    double t0 = now();
    for (int m = 0; m < MODE_COUNT; m++) setups[m].build(d, (Mode)m, observe);

    // sinks reached: 1 observed in capture, 2 macro input, 4 controller, 8 scan output
    std::vector<int> reach(d.nets.size(), 0);
    for (const Port &p : d.ports) {
        if (!p.input && p.role == PortRole::Output) reach[p.net] |= 1;
        if (!p.input && p.role == PortRole::ScanOut) reach[p.net] |= 8;
    }
    for (const Flop &f : d.flops) reach[f.next] |= f.scan ? 1 : 4;
    for (const Cell &c : d.cells)
        if (c.role == CellRole::Macro)
            for (int k = 0; k < c.pin_count; k++)
                if (!d.pins[c.first_pin + k].output) reach[d.pins[c.first_pin + k].net] |= 2;

    // clock subtrees: 1 scan flop, 2 macro, 4 non-scan flop
    std::vector<int> below(d.nets.size(), -1);
    std::function<int(int)> subtree = [&](int net) -> int {
        if (below[net] >= 0) return below[net];
        int flags = 0;
        for (int p : d.nets[net].loads) {
            const Cell &c = d.cells[d.pins[p].cell];
            const LibCell &lc = d.lib->cells[c.lib];
            int lp = d.pins[p].lib_pin;
            if (c.role == CellRole::Flop && lp == lc.clock_pin) flags |= d.flops[c.flop].scan ? 1 : 4;
            else if (c.role == CellRole::ClockGate && lp == lc.clock_pin)
                flags |= subtree(d.pins[c.first_pin + lc.gate_out_pin].net);
            else if (c.role == CellRole::Macro) flags |= 2;
            else if (c.role == CellRole::Comb && lc.outputs.size() == 1 && lc.inputs.size() == 1)
                flags |= subtree(d.pins[c.first_pin + lc.outputs[0]].net);
        }
        return below[net] = flags;
    };
    for (const ClockGateInfo &g : d.clock_gates) {
        const Cell &c = d.cells[g.cell];
        int below_gate = subtree(d.pins[c.first_pin + d.lib->cells[c.lib].gate_out_pin].net);
        reach[g.enable] |= below_gate & 2 ? 2 : 0;
        reach[g.enable] |= below_gate & 4 ? 4 : 0;
    }
    for (auto it = d.order.rbegin(); it != d.order.rend(); ++it) {
        const Gate &g = d.gates[*it];
        for (int k = 0; k < g.count; k++) reach[d.gate_nets[g.first + k]] |= reach[g.out];
    }

    auto clock_flags = [&](const Fault &f) -> int {
        if (f.port >= 0) return d.clock_net[f.net] ? subtree(f.net) : -1;
        const CellPin &p = d.pins[f.pin];
        if (!d.clock_net[p.net] && f.kind != SiteKind::Clock) return -1;
        const Cell &c = d.cells[p.cell];
        const LibCell &lc = d.lib->cells[c.lib];
        if (p.output) return subtree(p.net);
        if (c.role == CellRole::Flop && p.lib_pin == lc.clock_pin) return d.flops[c.flop].scan ? 1 : 4;
        if (c.role == CellRole::ClockGate && p.lib_pin == lc.clock_pin)
            return subtree(d.pins[c.first_pin + lc.gate_out_pin].net);
        if (c.role == CellRole::Comb && lc.outputs.size() == 1) return subtree(d.pins[c.first_pin + lc.outputs[0]].net);
        if (!d.clock_net[p.net]) return -1;
        return 0;
    };

    // members on a chain's shift path
    std::vector<char> path_pin(d.pins.size(), 0);
    for (const Chain &c : d.chains)
        for (int p : c.path_pins) path_pin[p] = 1;
    std::vector<char> on_path(faults.all.size(), 0);
    for (size_t i = 0; i < faults.all.size(); i++) {
        const Fault &f = faults.all[i];
        bool path = f.pin >= 0 ? path_pin[f.pin] != 0
                               : (d.ports[f.port].role == PortRole::ScanIn || d.ports[f.port].role == PortRole::ScanOut);
        if (path) on_path[f.rep] = 1;
    }

    std::set<int> se_pins(d.scan_enable_pins.begin(), d.scan_enable_pins.end());
    std::vector<char> se_net(d.nets.size(), 0);
    for (int n : d.scan_enable_nets) se_net[n] = 1;

    for (Fault &f : faults.all) {
        bool se = (f.pin >= 0 && (se_pins.count(f.pin) || (d.pins[f.pin].output && se_net[d.pins[f.pin].net]))) ||
                  (f.port >= 0 && d.ports[f.port].role == PortRole::ScanEnable);
        bool held = f.port >= 0 && d.ports[f.port].role == PortRole::Hold && f.stuck != d.ports[f.port].hold_value;
        if (se) faults.all[f.rep].scan_enable = true;
        if (held) faults.all[f.rep].held_other = true;
    }

    std::vector<int> shift_candidates;
    for (int r : faults.reps) {
        Fault &f = faults.all[r];
        if (on_path[r]) {
            f.cls = DI;
            f.reason = "scan path";
            chain_faults_di++;
            continue;
        }
        int cf = clock_flags(f);
        if (cf >= 0) {
            if (cf & 1) {
                f.cls = DI;
                f.reason = "clock stops a chain";
            } else if (cf & 2) {
                f.cls = AU;
                f.group = f.group == GroupOther ? GroupShadow : f.group;
                f.reason = "clock of macros only";
            } else if (cf & 4) {
                f.cls = AU;
                f.reason = "clock of the controller only";
            } else {
                f.cls = UT_UNUSED;
                f.reason = "clock net without loads";
            }
            continue;
        }
        bool se = (f.pin >= 0 && (se_pins.count(f.pin) || (d.pins[f.pin].output && se_net[d.pins[f.pin].net]))) ||
                  (f.port >= 0 && d.ports[f.port].role == PortRole::ScanEnable);
        if (!se) continue;
        Word sv = shift_values[f.net];
        int shift_value = (sv.one & 1) ? 1 : (sv.zero & 1) ? 0 : -1;
        if (shift_value != f.stuck) shift_candidates.push_back(r);
    }

    // faults that hold a chain link constant in shift, whatever the state
    {
        std::vector<int> link_observe(d.nets.size(), -1);
        for (const Chain &c : d.chains)
            for (int n : c.path_nets) link_observe[n] = -2;
        CaptureWord cw;
        cw.good = &shift_values;
        cw.valid = 1;
        cw.constant_check = true;
        std::vector<int> targets;
        for (int r : faults.reps) {
            const Fault &f = faults.all[r];
            if (f.cls == ND && (f.kind == SiteKind::Stem || f.kind == SiteKind::Branch)) targets.push_back(r);
        }
        std::vector<FaultScratch> scratch(opt.threads);
        for (auto &sc : scratch) sc.init(d);
        std::vector<char> hit(targets.size(), 0);
        parallel(opt.threads, (int)targets.size(), [&](int t, int i) {
            hit[i] = detect(d, link_observe, faults.all[targets[i]], cw, scratch[t]) != 0;
        });
        int count = 0;
        for (size_t i = 0; i < targets.size(); i++)
            if (hit[i]) {
                faults.all[targets[i]].cls = DI;
                faults.all[targets[i]].reason = "holds a chain link constant";
                count++;
            }
        say("faults holding a chain link constant in shift: %d", count);
        std::vector<int> rest;
        for (int r : shift_candidates)
            if (faults.all[r].cls == ND) rest.push_back(r);
        shift_candidates.swap(rest);
    }

    // chain test in shift mode for the scan enable tree: every chain-test load, then the next
    // pattern's shift, whose scan inputs are taken as X, unloads the last one
    int length = 0;
    for (const Chain &c : d.chains) length = std::max(length, (int)c.flops.size());
    std::vector<const TestPattern *> loads;
    for (const TestPattern &p : patterns)
        if (p.capture < 0) loads.push_back(&p);
    if (!shift_candidates.empty() && length > 0 && !loads.empty()) {
        ShiftStimulus st;
        int phases = (int)loads.size() + 1;
        st.cycles = phases * length;
        st.port_value.assign(d.ports.size(), Word{});
        for (size_t i = 0; i < d.ports.size(); i++) {
            const Port &p = d.ports[i];
            if (!p.input) continue;
            if (p.role == PortRole::Hold) st.port_value[i] = word_const(p.hold_value);
            else if (p.role == PortRole::ScanEnable) st.port_value[i] = word_const(1);
            else if (p.role == PortRole::Clock) st.port_value[i] = word_const(0);
            else if (p.role == PortRole::Free) st.port_value[i] = word_const(loads[0]->inputs[i]);
        }
        for (const Chain &c : d.chains) {
            int L = (int)c.flops.size();
            std::vector<uint8_t> bits(st.cycles, 0);
            std::vector<std::pair<int, int>> windows;
            for (int phase = 0; phase < phases; phase++) {
                for (int t = 0; t < L; t++) {
                    int pos = L - 1 - t;
                    int cycle = phase * length + length - L + t;
                    bits[cycle] = phase < (int)loads.size() ? loads[phase]->state[c.flops[pos]] ^ c.in_parity[pos] : 2;
                }
                if (phase > 0) windows.push_back({phase * length, phase * length + L - 1});
            }
            if (phases > 1)
                for (int cycle = (phases - 1) * length; cycle < st.cycles; cycle++) bits[cycle] = 2;
            st.scan_in.push_back(bits);
            st.windows.push_back(windows);
        }

        // A single flop whose scan enable fails is tried from every start value of itself and
        // of the flops after it on its chain that its data input reads, up to the split limit.
        std::vector<ShiftFault> sf;
        std::vector<int> owner;
        std::vector<char> cone_seen(d.nets.size(), 0);
        for (size_t i = 0; i < shift_candidates.size(); i++) {
            const Fault &f = faults.all[shift_candidates[i]];
            ShiftFault s;
            s.stuck = f.stuck;
            if (f.kind == SiteKind::Stem) s.stem = f.net;
            else s.injections = f.injections;
            int flop = -1;
            if (f.kind == SiteKind::Branch && f.injections.size() == 1) {
                const Gate &g = d.gates[f.injections[0].gate];
                if (g.kind == GateKind::Next && d.flops[d.cells[g.cell].flop].scan) flop = d.cells[g.cell].flop;
            }
            if (flop < 0) {
                sf.push_back(s);
                owner.push_back((int)i);
                continue;
            }
            std::vector<int> split{flop};
            if (opt.shift_split > 1) {
                const Flop &F = d.flops[flop];
                std::vector<int> stack, visited;
                const Gate &ng = d.gates[F.next_gate];
                for (int k = 0; k < ng.count; k++) stack.push_back(d.gate_nets[ng.first + k]);
                while (!stack.empty()) {
                    int n = stack.back();
                    stack.pop_back();
                    if (cone_seen[n]) continue;
                    cone_seen[n] = 1;
                    visited.push_back(n);
                    const Net &x = d.nets[n];
                    if (x.source == NetSource::Gate) {
                        const Gate &g = d.gates[x.gate];
                        for (int k = 0; k < g.count; k++) stack.push_back(d.gate_nets[g.first + k]);
                    } else if (x.source == NetSource::State && x.flop != flop) {
                        const Flop &G = d.flops[x.flop];
                        if (G.scan && G.chain == F.chain && G.position > F.position) split.push_back(x.flop);
                    }
                }
                for (int n : visited) cone_seen[n] = 0;
                std::sort(split.begin() + 1, split.end());
                if ((int)split.size() > opt.shift_split) split.resize(1);
            }
            for (uint32_t m = 0; m < (1u << split.size()); m++) {
                s.start.clear();
                for (size_t k = 0; k < split.size(); k++) s.start.push_back({split[k], (int)((m >> k) & 1)});
                sf.push_back(s);
                owner.push_back((int)i);
            }
        }

        // proofs from the unknown state after setup, and from the start of each later shift
        // phase with the flops that the fault can reach unknown; one is enough
        std::string error;
        double t1 = now();
        std::vector<char> proven(shift_candidates.size(), 0);
        for (int phase = 0; phase < phases - 1; phase++) {
            std::vector<ShiftFault> open;
            std::vector<int> open_owner;
            for (size_t k = 0; k < sf.size(); k++)
                if (!proven[owner[k]]) {
                    open.push_back(sf[k]);
                    open_owner.push_back(owner[k]);
                }
            if (open.empty()) break;
            st.restart = phase * length;
            std::vector<char> hit = shift_detect(d, st, open, opt.threads, error);
            if (!error.empty()) say("shift simulation: %s", error.c_str());
            std::vector<int> runs(shift_candidates.size(), 0), hits(shift_candidates.size(), 0);
            for (size_t k = 0; k < open.size(); k++) {
                runs[open_owner[k]]++;
                hits[open_owner[k]] += hit[k] ? 1 : 0;
            }
            for (size_t i = 0; i < shift_candidates.size(); i++)
                if (runs[i] && hits[i] == runs[i]) proven[i] = 1;
        }
        shift_sim_faults = (int)shift_candidates.size();
        for (size_t i = 0; i < shift_candidates.size(); i++) {
            Fault &f = faults.all[shift_candidates[i]];
            if (proven[i]) {
                f.cls = DI;
                f.reason = "chain test fails in shift";
                shift_sim_detected++;
            } else {
                f.cls = AU;
                f.reason = "chain test failure not proven";
            }
        }
        say("shift simulation of the chain test: %d scan-enable faults, %d detected, the rest AU (%.1f s)",
            shift_sim_faults, shift_sim_detected, now() - t1);
    }

    // tied, unused and constant faults, in the order of the classes
    const ModeSetup &A = setups[(int)Mode::Test], &B = setups[(int)Mode::Transparent];
    const ModeSetup &T = setups[(int)Mode::Tied];
    std::vector<int> sinks_of(faults.all.size(), 0);
    for (int r : faults.reps) {
        Fault &f = faults.all[r];
        if (f.cls != ND) continue;
        int sinks = 0;
        if (f.kind == SiteKind::OutputPort) sinks = 1;
        else if (f.kind == SiteKind::Stem) sinks = reach[f.net];
        else if (f.kind == SiteKind::Branch)
            for (const Injection &j : f.injections) sinks |= reach[d.gates[j.gate].out];
        sinks_of[r] = sinks;
        int want = !f.stuck;
        auto cost = [&](const ModeSetup &m) { return want ? m.cost1[f.net] : m.cost0[f.net]; };
        if (cost(T) >= COST_INF) {
            f.cls = UT_TIED;
            f.reason = "tied";
        } else if (!sinks) {
            f.cls = UT_UNUSED;
            f.reason = "no load";
        } else if (cost(B) >= COST_INF) {
            f.cls = UT_BLOCKED;
            f.reason = "constant in test mode";
        }
    }

    // redundant at its own gate, typically a pin tied to the same net as another pin
    int local = 0;
    for (int r : faults.reps) {
        Fault &f = faults.all[r];
        if (f.cls != ND) continue;
        bool propagates = false;
        auto try_gate = [&](int g, int pin_input) {
            const Gate &gate = d.gates[g];
            const Func &fn = funcs.funcs[gate.func];
            std::vector<int> distinct;
            std::vector<int> slot(gate.count);
            for (int k = 0; k < gate.count; k++) {
                int n = d.gate_nets[gate.first + k];
                int at = -1;
                for (size_t j = 0; j < distinct.size(); j++)
                    if (distinct[j] == n) at = (int)j;
                if (at < 0) {
                    at = (int)distinct.size();
                    distinct.push_back(n);
                }
                slot[k] = at;
            }
            if (distinct.size() > 12) return true;
            int site = pin_input >= 0 ? slot[pin_input] : -1;
            for (int k = 0; k < gate.count && site < 0; k++)
                if (d.gate_nets[gate.first + k] == f.net) site = slot[k];
            for (uint32_t m = 0; m < (1u << distinct.size()); m++) {
                if ((int)((m >> site) & 1) == f.stuck) continue;
                uint32_t good = 0, bad = 0;
                for (int k = 0; k < gate.count; k++) {
                    int bit = (m >> slot[k]) & 1;
                    good |= (uint32_t)bit << k;
                    int faulty = bit;
                    if (pin_input >= 0 ? k == pin_input : slot[k] == site) faulty = f.stuck;
                    bad |= (uint32_t)faulty << k;
                }
                if (fn.value(good) != fn.value(bad)) return true;
            }
            return false;
        };
        if (f.kind == SiteKind::Branch) {
            for (const Injection &j : f.injections)
                if (try_gate(j.gate, j.input)) propagates = true;
        } else if (f.kind == SiteKind::Stem) {
            if (observe[f.net] != -1 || d.nets[f.net].fanout.empty()) continue;
            for (int g : d.nets[f.net].fanout)
                if (try_gate(g, -1)) propagates = true;
        } else {
            continue;
        }
        if (!propagates) {
            f.cls = UT_REDUNDANT;
            f.reason = "redundant at its gate";
            local++;
        }
    }
    say("faults redundant at their own gate: %d", local);

    // the memories' shadow, the controller and the scan outputs
    for (int r : faults.reps) {
        Fault &f = faults.all[r];
        if (f.cls != ND) continue;
        int sinks = sinks_of[r];
        int want = !f.stuck;
        if ((want ? A.cost1[f.net] : A.cost0[f.net]) >= COST_INF) {
            f.cls = AU;
            if (f.group == GroupOther) f.group = GroupShadow;
            f.reason = "needs a macro output";
        } else if (!(sinks & 1)) {
            f.cls = AU;
            if (sinks & 2) {
                if (f.group == GroupOther) f.group = GroupShadow;
                f.reason = "observed at macro inputs only";
            } else if (sinks & 4) {
                f.reason = "observed at the controller only";
            } else {
                f.reason = "observed at scan outputs only";
            }
        }
    }

    int counts[CLASS_COUNT] = {0};
    for (int r : faults.reps) counts[faults.all[r].cls]++;
    say("structural classes: DI %d, UT_TIED %d, UT_UNUSED %d, UT_BLOCKED %d, AU %d, left %d (%.1f s)", counts[DI],
        counts[UT_TIED], counts[UT_UNUSED], counts[UT_BLOCKED], counts[AU], counts[ND], now() - t0);
}

// ============================================================================
// Chain test
// ============================================================================

bool Atpg::chain_test(std::string &error) {
    Random rng(opt.seed, 3);
    for (int k = 0; k < 2 + opt.chain_random_loads; k++) {
        TestPattern p;
        p.capture = -1;
        p.kind = 0;
        p.state.assign(d.flops.size(), 0);
        p.inputs.assign(d.ports.size(), 0);
        for (auto &sv : opt.setup_values)
            for (int i : free_ports)
                if (d.ports[i].name == sv.first) p.inputs[i] = (uint8_t)sv.second;
        for (const Chain &c : d.chains) {
            int L = (int)c.flops.size();
            uint64_t bits = 0;
            for (int t = 0; t < L; t++) {
                if (t % 64 == 0) bits = rng.next();
                int bit = k < 2 ? ((t >> 1) & 1) ^ k : (int)((bits >> (t % 64)) & 1);
                int pos = L - 1 - t;
                p.state[c.flops[pos]] = (uint8_t)(bit ^ c.in_parity[pos]);
            }
        }
        patterns.push_back(p);
    }
    (void)error;
    return true;
}

// ============================================================================
// Random patterns
// ============================================================================

void Atpg::random_phase() {
    double t0 = now();
    std::vector<int> targets;
    for (int r : faults.reps)
        if (faults.all[r].cls == ND) targets.push_back(r);
    int domains = (int)d.clocks.size();
    Random rng(opt.seed, 1);
    int kept = 0;
    while (random_tried < opt.random_patterns && !targets.empty()) {
        int block_new = 0;
        for (int w = 0; w < opt.random_block / 64 && random_tried < opt.random_patterns; w++) {
            std::vector<TestPattern> word(64);
            for (auto &p : word) {
                p.kind = 1;
                p.state.assign(d.flops.size(), 0);
                p.inputs.assign(d.ports.size(), 0);
            }
            for (int b = 0; b < 64; b++) {
                int index = random_tried + b;
                word[b].capture = (domains > 1 && index % 8 == 7) ? 1 : 0;
            }
            for (int f : scan_flops) {
                uint64_t bits = rng.next();
                for (int b = 0; b < 64; b++) word[b].state[f] = (bits >> b) & 1;
            }
            for (int p : free_ports) {
                uint64_t bits = rng.next();
                for (int b = 0; b < 64; b++) word[b].inputs[p] = (bits >> b) & 1;
            }
            random_tried += 64;
            std::vector<const TestPattern *> ptrs;
            for (auto &p : word) ptrs.push_back(&p);
            std::vector<uint64_t> masks;
            fault_simulate(ptrs, targets, masks);
            uint64_t needed = 0;
            for (size_t i = 0; i < targets.size(); i++)
                if (masks[i]) needed |= masks[i] & (~masks[i] + 1);
            std::vector<int> index_of(64, -1);
            for (int b = 0; b < 64; b++)
                if ((needed >> b) & 1) {
                    index_of[b] = (int)patterns.size();
                    patterns.push_back(word[b]);
                    kept++;
                }
            std::vector<int> rest;
            for (size_t i = 0; i < targets.size(); i++) {
                if (masks[i]) {
                    Fault &f = faults.all[targets[i]];
                    f.cls = DT;
                    f.first_pattern = index_of[__builtin_ctzll(masks[i])];
                    block_new++;
                } else {
                    rest.push_back(targets[i]);
                }
            }
            targets.swap(rest);
        }
        say("random: %d patterns tried, %d kept, %d new in the block, %zu left (%.1f s)", random_tried, kept,
            block_new, targets.size(), now() - t0);
        if (block_new < opt.random_min) break;
    }
}

// ============================================================================
// Deterministic patterns
// ============================================================================

void Atpg::topup_phase() {
    double t0 = now();
    std::vector<int> targets;
    for (int r : faults.reps)
        if (faults.all[r].cls == ND) targets.push_back(r);
    say("top-up: %zu target faults, backtrack limit %d", targets.size(), opt.backtrack_limit);

    std::vector<int> source_of(d.nets.size(), -1);   // flop or port behind a controllable source
    std::vector<int> source_nets;
    for (int f : scan_flops) source_of[d.flops[f].state] = (int)source_nets.size(), source_nets.push_back(d.flops[f].state);
    for (int p : free_ports) source_of[d.ports[p].net] = (int)source_nets.size(), source_nets.push_back(d.ports[p].net);

    int threads = opt.threads;
    const int merge_tries = opt.merge_tries, merge_limit = 32;
    std::vector<std::unique_ptr<Podem>> podems[4];
    for (int m = 0; m < 4; m++)
        for (int t = 0; t < threads; t++) podems[m].emplace_back(new Podem(d, setups[m]));

    struct Outcome {
        PodemResult result;
        int cls = ND;
        std::string reason;
    };
    for (int m = 0; m < 4; m++)
        for (auto &p : podems[m]) p->by_observability = opt.frontier_observability;

    // A retry first tries short searches whose decision order is perturbed by a seed of the
    // fault, so the result does not depend on the thread, and then the full search in the
    // plain order, which alone can prove a fault untestable within the limit.
    int restarts = 0;
    auto generate = [&](int t, int fault, int limit, Outcome &o) {
        const Fault &f = faults.all[fault];
        Podem &pd = *podems[0][t];
        o.result.status = PodemResult::Aborted;
        for (int r = 1; r <= restarts && o.result.status == PodemResult::Aborted; r++) {
            pd.reorder((uint64_t)fault * 64 + (uint64_t)r);
            o.result = pd.run(f, opt.backtrack_limit);
        }
        pd.reorder(0);
        if (o.result.status == PodemResult::Aborted) o.result = pd.run(f, limit);
        if (o.result.status == PodemResult::Found) return;
        if (o.result.status == PodemResult::Aborted) {
            o.cls = AB;
            o.reason = "aborted";
            return;
        }
        PodemResult b = podems[1][t]->run(f, limit);
        if (b.status == PodemResult::Found) {
            // the memories' shadow when the test sets a macro output or observes a macro input
            bool macro = (b.domains & ~7) != 0;
            for (auto &a : b.cube) {
                int drv = d.nets[a.first].driver_pin;
                if (drv >= 0 && d.cells[d.pins[drv].cell].role == CellRole::Macro) macro = true;
            }
            o.cls = AU;
            o.reason = macro ? "needs macros" : "needs unknown flops or scan inputs";
            return;
        }
        if (b.status == PodemResult::Aborted) {
            o.cls = AU;
            o.reason = "untestable with unknowns, aborted without";
            return;
        }
        PodemResult c = podems[2][t]->run(f, limit);
        if (c.status == PodemResult::Found) {
            o.cls = UT_BLOCKED;
            o.reason = "blocked by test constraints";
            return;
        }
        if (c.status == PodemResult::Aborted) {
            o.cls = UT_BLOCKED;
            o.reason = "untestable in test mode, aborted when relaxed";
            return;
        }
        PodemResult s = podems[3][t]->run(f, limit);
        if (s.status == PodemResult::Untestable) {
            o.cls = UT_REDUNDANT;
            o.reason = "redundant";
        } else {
            o.cls = AU;
            o.reason = s.status == PodemResult::Found ? "observed at the controller only"
                                                      : "observed at the controller only, aborted";
        }
    };

    std::vector<int> live = targets;   // ND or AB faults still undetected
    Random fill_rng(opt.seed, 2);
    struct Found {
        int fault;
        const PodemResult *result;
        int domain;
    };
    auto build_patterns = [&](std::vector<Found> &found, int kind, const char *miss_reason) -> size_t {
        // dynamic compaction: each pattern grows from one test by the tests of later faults
        // that fit its values, found by PODEM with those values preset. The groups take
        // every groups-th fault, so that neighbouring faults, whose tests clash, are apart.
        struct Open {
            std::vector<int8_t> values;
            int domain = -1;
            std::vector<int> faults;
        };
        const int groups = 32;
        std::vector<std::vector<Open>> built(groups);
        parallel(threads, groups, [&](int t, int g) {
            std::vector<int> members;
            for (size_t i = g; i < found.size(); i += groups) members.push_back((int)i);
            std::vector<char> placed(members.size(), 0);
            Podem &pd = *podems[0][t];
            for (size_t a = 0; a < members.size(); a++) {
                if (placed[a]) continue;
                const Found &first = found[members[a]];
                Open o;
                o.values.assign(source_nets.size(), -1);
                o.domain = first.domain;
                pd.clear_presets();
                auto take = [&](const std::vector<std::pair<int, int>> &cube) {
                    for (auto &x : cube) {
                        int s = source_of[x.first];
                        if (s < 0 || o.values[s] >= 0) continue;
                        o.values[s] = (int8_t)x.second;
                        pd.preset(x.first, x.second);
                    }
                };
                take(first.result->cube);
                o.faults.push_back(first.fault);
                placed[a] = 1;
                int misses = 0;
                for (size_t b = a + 1; b < members.size() && misses < merge_tries; b++) {
                    if (placed[b]) continue;
                    const Found &next = found[members[b]];
                    if (next.domain >= 0 && o.domain >= 0 && next.domain != o.domain) continue;
                    bool fits = true;
                    for (auto &x : next.result->cube) {
                        int s = source_of[x.first];
                        if (s >= 0 && o.values[s] >= 0 && o.values[s] != x.second) fits = false;
                    }
                    std::vector<std::pair<int, int>> cube;
                    int domain = next.domain;
                    if (fits) {
                        cube = next.result->cube;
                    } else {
                        PodemResult r = pd.run(faults.all[next.fault], merge_limit);
                        if (r.status != PodemResult::Found) {
                            misses++;
                            continue;
                        }
                        domain = (r.domains & 4) || ((r.domains & 3) == 3) ? -1 : (r.domains & 1) ? 0 : 1;
                        if (domain >= 0 && o.domain >= 0 && domain != o.domain) {
                            misses++;
                            continue;
                        }
                        cube = r.cube;
                    }
                    take(cube);
                    if (domain >= 0) o.domain = domain;
                    o.faults.push_back(next.fault);
                    placed[b] = 1;
                }
                pd.clear_presets();
                built[g].push_back(std::move(o));
            }
        });
        std::vector<Open> open;
        for (auto &b : built)
            for (auto &o : b) open.push_back(std::move(o));

        // fill and simulate against every live fault
        std::vector<TestPattern> fresh;
        for (Open &o : open) {
            TestPattern p;
            p.kind = kind;
            p.capture = o.domain < 0 ? 0 : o.domain;
            p.state.assign(d.flops.size(), 0);
            p.inputs.assign(d.ports.size(), 0);
            uint64_t bits = 0;
            int left = 0;
            for (size_t s = 0; s < source_nets.size(); s++) {
                if (left == 0) {
                    bits = fill_rng.next();
                    left = 64;
                }
                int v = o.values[s] >= 0 ? o.values[s] : (int)(bits & 1);
                bits >>= 1;
                left--;
                const Net &n = d.nets[source_nets[s]];
                if (n.source == NetSource::State) p.state[n.flop] = (uint8_t)v;
                else p.inputs[n.input_port] = (uint8_t)v;
            }
            fresh.push_back(p);
        }
        std::vector<int> still;
        for (int f : live)
            if (faults.all[f].cls == ND || faults.all[f].cls == AB) still.push_back(f);
        live.swap(still);
        std::vector<char> target_hit(faults.all.size(), 0);
        for (size_t w = 0; w < fresh.size(); w += 64) {
            std::vector<const TestPattern *> ptrs;
            for (size_t b = w; b < fresh.size() && b < w + 64; b++) ptrs.push_back(&fresh[b]);
            std::vector<uint64_t> masks;
            fault_simulate(ptrs, live, masks);
            uint64_t needed = 0;
            for (size_t i = 0; i < live.size(); i++)
                if (masks[i]) needed |= masks[i] & (~masks[i] + 1);
            std::vector<int> index_of(64, -1);
            for (size_t b = 0; b < ptrs.size(); b++)
                if ((needed >> b) & 1) {
                    index_of[b] = (int)patterns.size();
                    patterns.push_back(fresh[w + b]);
                }
            std::vector<int> rest;
            for (size_t i = 0; i < live.size(); i++) {
                if (masks[i]) {
                    Fault &f = faults.all[live[i]];
                    f.cls = DT;
                    f.reason.clear();
                    f.first_pattern = index_of[__builtin_ctzll(masks[i])];
                    target_hit[live[i]] = 1;
                } else {
                    rest.push_back(live[i]);
                }
            }
            live.swap(rest);
        }
        for (Open &o : open)
            for (int f : o.faults)
                if (!target_hit[f] && faults.all[f].cls != DT) {
                    cube_misses++;
                    faults.all[f].cls = AB;
                    faults.all[f].reason = miss_reason;
                }
        return open.size();
    };

    auto run_pass = [&](std::vector<int> pass_targets, int limit, bool retry) {
        size_t index = 0;
        while (index < pass_targets.size()) {
            std::vector<int> chunk;
            while (index < pass_targets.size() && (int)chunk.size() < opt.chunk) {
                int f = pass_targets[index++];
                int c = faults.all[f].cls;
                if (c == ND || (retry && c == AB)) chunk.push_back(f);
            }
            if (chunk.empty()) break;
            std::vector<Outcome> out(chunk.size());
            parallel(threads, (int)chunk.size(), [&](int t, int i) { generate(t, chunk[i], limit, out[i]); });

            // classes of the faults without a test
            std::vector<Found> found;
            for (size_t i = 0; i < chunk.size(); i++) {
                Fault &f = faults.all[chunk[i]];
                const PodemResult &r = out[i].result;
                int *stats = retry ? retry_stats : podem_stats;
                stats[0]++;
                if (r.status != PodemResult::Found) {
                    stats[r.status == PodemResult::Aborted ? 3 : 2]++;
                    f.cls = out[i].cls;
                    f.reason = out[i].reason;
                    if (f.cls == AU && f.group == GroupOther && out[i].reason == "needs macros")
                        f.group = GroupShadow;
                    continue;
                }
                stats[1]++;
                cube_bits += (long)r.cube.size();
                int domain = (r.domains & 4) || ((r.domains & 3) == 3) ? -1 : (r.domains & 1) ? 0 : 1;
                found.push_back({chunk[i], &r, domain});
            }

            size_t made = build_patterns(found, 2, "cube did not detect");

            int left = 0;
            for (int f : live)
                if (faults.all[f].cls == ND) left++;
            say("%s: %d faults, %zu patterns made, %zu total, %d faults left (%.1f s)", retry ? "retry" : "top-up",
                (int)chunk.size(), made, patterns.size(), left, now() - t0);
        }
    };
    run_pass(targets, opt.backtrack_limit, false);
    say("top-up: %d tests, %.1f specified bits a test on average", podem_stats[1],
        podem_stats[1] ? (double)cube_bits / podem_stats[1] : 0.0);
    if (opt.retry_limit > opt.backtrack_limit) {
        std::vector<int> aborted;
        for (int r : faults.reps)
            if (faults.all[r].cls == AB) aborted.push_back(r);
        if (!aborted.empty()) {
            say("retry: %zu aborted faults, %d restarts at %d backtracks, then limit %d", aborted.size(),
                opt.retry_restarts, opt.backtrack_limit, opt.retry_limit);
            for (int f : aborted) live.push_back(f);
            restarts = opt.retry_restarts;
            run_pass(aborted, opt.retry_limit, true);
            restarts = 0;
        }
    }
    for (int r : faults.reps)
        if (faults.all[r].cls == AB) podem_aborted.push_back(r);
    if (!opt.search || podem_aborted.empty()) return;

    // complete search of the faults that PODEM aborted
    double t1 = now();
    say("search: %zu aborted faults, %ld conflicts a fault", podem_aborted.size(), opt.search_conflicts);
    search_outcome.assign(faults.all.size(), SearchOutcome::NotRun);
    std::vector<std::unique_ptr<CompleteSearch>> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(new CompleteSearch(d, setups, opt.search_conflicts));
    std::vector<SearchResult> results(podem_aborted.size());
    parallel(threads, (int)podem_aborted.size(),
             [&](int t, int i) { results[i] = searches[t]->run(faults.all[podem_aborted[i]]); });
    std::vector<Found> found;
    int counts[6] = {0, 0, 0, 0, 0, 0};
    for (size_t i = 0; i < podem_aborted.size(); i++) {
        Fault &f = faults.all[podem_aborted[i]];
        const SearchResult &r = results[i];
        search_outcome[podem_aborted[i]] = r.outcome;
        search_conflicts += r.conflicts;
        counts[(int)r.outcome]++;
        if (r.outcome == SearchOutcome::Test) {
            int domain = (r.test.domains & 4) || ((r.test.domains & 3) == 3) ? -1 : (r.test.domains & 1) ? 0 : 1;
            found.push_back({podem_aborted[i], &r.test, domain});
        } else if (r.outcome == SearchOutcome::Limit) {
            f.reason = r.reason;
        } else if (r.outcome != SearchOutcome::NotRun) {
            f.cls = r.cls;
            f.reason = r.reason;
            if (r.shadow && f.group == GroupOther) f.group = GroupShadow;
        }
    }
    say("search: %d tests, %d redundant, %d blocked, %d need unknown values, %d at the limit, %ld conflicts (%.1f s)",
        counts[(int)SearchOutcome::Test], counts[(int)SearchOutcome::Redundant], counts[(int)SearchOutcome::Blocked],
        counts[(int)SearchOutcome::NeedsUnknown], counts[(int)SearchOutcome::Limit], search_conflicts, now() - t1);
    int misses_before = cube_misses;
    size_t made = build_patterns(found, 3, "search test did not detect");
    search_misses = cube_misses - misses_before;
    cube_misses = misses_before;
    search_seconds = now() - t1;
    say("search: %zu patterns made, %zu total, %d tests missed their fault (%.1f s)", made, patterns.size(),
        search_misses, search_seconds);
}

// ============================================================================
// Compaction and grading
// ============================================================================

// A scan-enable fault and a held port at its other value are never UT: the
// shift or the setup sequence reaches them, which the capture model lacks.
void Atpg::settle_untestable() {
    int moved = 0;
    for (int r : faults.reps) {
        Fault &f = faults.all[r];
        if (!class_untestable(f.cls)) continue;
        if (f.scan_enable) {
            f.cls = AU;
            f.reason = "scan_en fault without a capture test";
            moved++;
        } else if (f.held_other) {
            f.cls = AU;
            f.reason = "held input at its other value";
            moved++;
        }
    }
    say("scan-enable and held-input faults moved from UT to AU: %d", moved);
}

void Atpg::compact_and_grade() {
    double t0 = now();
    std::vector<int> capture;
    for (size_t i = 0; i < patterns.size(); i++)
        if (patterns[i].capture >= 0) capture.push_back((int)i);

    // reverse order: keep a pattern only if it detects a fault no later pattern does
    if (opt.compact) {
        std::vector<int> targets;
        for (int r : faults.reps)
            if (faults.all[r].cls == DT) targets.push_back(r);
        std::vector<char> keep(patterns.size(), 0);
        for (int end = (int)capture.size(); end > 0 && !targets.empty(); end -= 64) {
            int begin = std::max(0, end - 64);
            std::vector<const TestPattern *> ptrs;
            for (int i = begin; i < end; i++) ptrs.push_back(&patterns[capture[i]]);
            std::vector<uint64_t> masks;
            fault_simulate(ptrs, targets, masks);
            std::vector<int> rest;
            for (size_t i = 0; i < targets.size(); i++) {
                if (masks[i]) keep[capture[begin + 63 - __builtin_clzll(masks[i])]] = 1;
                else rest.push_back(targets[i]);
            }
            targets.swap(rest);
        }
        std::vector<TestPattern> kept;
        for (size_t i = 0; i < patterns.size(); i++)
            if (patterns[i].capture < 0 || keep[i]) kept.push_back(std::move(patterns[i]));
            else patterns_dropped++;
        patterns.swap(kept);
        capture.clear();
        for (size_t i = 0; i < patterns.size(); i++)
            if (patterns[i].capture >= 0) capture.push_back((int)i);
    }

    // forward order: first detecting pattern of every fault, the outputs compared in the
    // chain test included
    std::vector<int> targets;
    std::vector<char> was_au(faults.all.size(), 0), was_ut(faults.all.size(), 0);
    for (int r : faults.reps) {
        int c = faults.all[r].cls;
        was_au[r] = c == AU;
        was_ut[r] = c == UT_BLOCKED || c == UT_REDUNDANT;
        if (c == DT || c == AU || c == AB || c == ND || was_ut[r]) {
            targets.push_back(r);
            faults.all[r].first_pattern = -1;
        }
    }
    std::vector<int> order;
    for (size_t i = 0; i < patterns.size(); i++)
        if (patterns[i].capture < 0) order.push_back((int)i);
    size_t shift_count = order.size();
    for (int i : capture) order.push_back(i);
    capture = order;
    for (size_t begin = 0; begin < capture.size() && !targets.empty();) {
        bool shift_word = begin < shift_count;
        size_t end = std::min(capture.size(), begin + 64);
        if (shift_word) end = std::min(end, shift_count);
        std::vector<const TestPattern *> ptrs;
        for (size_t i = begin; i < end; i++) ptrs.push_back(&patterns[capture[i]]);
        std::vector<uint64_t> masks;
        fault_simulate(ptrs, targets, masks, shift_word ? 1 : 0);
        std::vector<int> rest;
        for (size_t i = 0; i < targets.size(); i++) {
            if (masks[i]) {
                Fault &f = faults.all[targets[i]];
                f.first_pattern = capture[begin + __builtin_ctzll(masks[i])];
                f.cls = DT;
                f.reason.clear();
                if (f.group == GroupShadow) f.group = f.pin >= 0 ? d.pin_group[f.pin] : GroupOther;
            } else {
                rest.push_back(targets[i]);
            }
        }
        targets.swap(rest);
        begin = end;
    }
    int lost = 0, from_au = 0, from_ut = 0;
    for (int r : faults.reps) {
        if (was_au[r] && faults.all[r].cls == DT) from_au++;
        if (was_ut[r] && faults.all[r].cls == DT) from_ut++;
    }
    if (from_ut)
        notes.push_back(std::to_string(from_ut) + " faults that PODEM called untestable were detected by the patterns");
    for (int r : targets)
        if (faults.all[r].cls == DT) {
            lost++;
            faults.all[r].cls = ND;
            faults.all[r].reason = "lost in grading";
        }
    if (lost) notes.push_back(std::to_string(lost) + " faults marked detected were not detected by the final patterns");
    say("grading: %zu patterns (%d dropped by reverse-order compaction), %d lost, %d AU and %d UT faults detected "
        "(%.1f s)",
        patterns.size(), patterns_dropped, lost, from_au, from_ut, now() - t0);
}

// ============================================================================
// Run
// ============================================================================

bool Atpg::run(std::string &error) {
    double start = now();
    if (!read_inputs(error)) return false;
    if (!prove_test_mode(error)) return false;
    if (!trace(error)) return false;
    if (!simulate_power_up(error)) return false;
    assign_groups(d, notes);
    faults.build(d);
    faults.collapse(d);
    say("faults: %zu, collapsed %zu", faults.all.size(), faults.reps.size());
    observe = observation_map(d);
    if (!chain_test(error)) return false;
    classify_structure();
    random_phase();
    if (opt.topup) topup_phase();
    settle_untestable();
    compact_and_grade();
    for (Fault &f : faults.all) {
        const Fault &r = faults.all[f.rep];
        if (&f == &r) continue;
        f.cls = r.cls;
        f.first_pattern = r.first_pattern;
        if (r.group == GroupShadow && f.group == GroupOther) f.group = GroupShadow;
    }
    std::map<std::pair<int, std::string>, int> reasons;
    for (int r : faults.reps) reasons[{faults.all[r].cls, faults.all[r].reason}]++;
    for (auto &x : reasons)
        say("class %-12s %-45s %d", class_name(x.first.first), x.first.second.empty() ? "-" : x.first.second.c_str(),
            x.second);
    if (!write_outputs(error)) return false;
    say("done (%.1f s)", now() - start);
    return true;
}
