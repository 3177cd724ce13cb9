// ----------------------------------------------------------------------------
// sim.cpp  Good-machine, fault and shift simulation
// ----------------------------------------------------------------------------

#include "sim.h"

#include <algorithm>
#include <thread>

std::vector<int> observation_map(const Design &d) {
    std::vector<int> obs(d.nets.size(), -1);
    for (const Port &p : d.ports)
        if (!p.input && p.role == PortRole::Output) obs[p.net] = -2;
    for (const Flop &f : d.flops)
        if (f.scan && f.domain >= 0) obs[f.next] = f.domain;
    return obs;
}

void evaluate(const Design &d, std::vector<Word> &v) {
    Word in[16];
    for (int g : d.order) {
        const Gate &gate = d.gates[g];
        for (int k = 0; k < gate.count; k++) in[k] = v[d.gate_nets[gate.first + k]];
        v[gate.out] = d.funcs->funcs[gate.func].eval(in);
    }
}

// ============================================================================
// Fault simulation
// ============================================================================

void FaultScratch::init(const Design &d) {
    faulty.assign(d.nets.size(), Word{});
    net_mark.assign(d.nets.size(), 0);
    gate_mark.assign(d.gates.size(), 0);
    mark = 0;
    buckets.assign(d.max_level + 2, {});
}

uint64_t detect(const Design &d, const std::vector<int> &observe, const Fault &f, const CaptureWord &w,
                FaultScratch &s) {
    const std::vector<Word> &good = *w.good;
    if (f.kind == SiteKind::OutputPort) return word_diff(good[f.net], word_const(f.stuck)) & w.valid;
    if (f.kind != SiteKind::Stem && f.kind != SiteKind::Branch) return 0;

    if (++s.mark == 0) {
        std::fill(s.net_mark.begin(), s.net_mark.end(), 0);
        std::fill(s.gate_mark.begin(), s.gate_mark.end(), 0);
        s.mark = 1;
    }
    const uint32_t mark = s.mark;
    uint64_t found = 0;
    int low = d.max_level + 1, high = 0;
    const Word stuck = word_const(f.stuck);

    auto observe_net = [&](int net) {
        int o = observe[net];
        if (o == -1) return;
        uint64_t diff = w.constant_check
                            ? (s.faulty[net].one | s.faulty[net].zero) & ~(good[net].one | good[net].zero)
                            : word_diff(good[net], s.faulty[net]);
        found |= diff & (o == -2 ? w.valid : w.domain_mask[o]);
    };
    auto schedule = [&](int net) {
        for (int g : d.nets[net].fanout) {
            if (s.gate_mark[g] == mark) continue;
            s.gate_mark[g] = mark;
            int level = d.gates[g].level;
            s.buckets[level].push_back(g);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    };
    auto value = [&](int net) { return s.net_mark[net] == mark ? s.faulty[net] : good[net]; };
    auto evaluate_gate = [&](int g) {
        const Gate &gate = d.gates[g];
        Word in[16];
        for (int k = 0; k < gate.count; k++) in[k] = value(d.gate_nets[gate.first + k]);
        if (f.kind == SiteKind::Branch)
            for (const Injection &j : f.injections)
                if (j.gate == g) in[j.input] = stuck;
        Word out = d.funcs->funcs[gate.func].eval(in);
        if (f.kind == SiteKind::Stem && gate.out == f.net) out = stuck;
        return out;
    };

    if (f.kind == SiteKind::Stem) {
        if (good[f.net] == stuck) return 0;
        s.net_mark[f.net] = mark;
        s.faulty[f.net] = stuck;
        observe_net(f.net);
        schedule(f.net);
    } else {
        for (const Injection &j : f.injections) {
            if (s.gate_mark[j.gate] == mark) continue;
            s.gate_mark[j.gate] = mark;
            int level = d.gates[j.gate].level;
            s.buckets[level].push_back(j.gate);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    }
    for (int level = low; level <= high; level++) {
        std::vector<int> &bucket = s.buckets[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            int g = bucket[i];
            int out = d.gates[g].out;
            Word v = evaluate_gate(g);
            if (v == good[out]) continue;
            s.net_mark[out] = mark;
            s.faulty[out] = v;
            observe_net(out);
            schedule(out);
        }
        bucket.clear();
    }
    return found;
}

// ============================================================================
// Shift simulation
// ============================================================================

namespace {

struct ShiftWord {
    std::vector<int> faults;       // indices, bit b = faults[b]
};

Word shifted(const Word &w, int parity) { return parity ? word_not(w) : w; }

} // namespace

std::vector<char> shift_detect(const Design &d, const ShiftStimulus &stim, const std::vector<ShiftFault> &faults,
                               int threads, std::string &error) {
    std::vector<char> result(faults.size(), 0);
    int nchains = (int)d.chains.size();

    // scan_in value entering chain k in cycle c
    auto scan_in_value = [&](int k, int c) {
        uint8_t v = stim.scan_in[k][c];
        return v > 1 ? Word{} : word_const(v);
    };
    auto good_state = [&](int k, int p, int c) {
        int t = c - 1 - p;
        if (t < 0) return Word{};
        return shifted(scan_in_value(k, t), d.chains[k].in_parity[p]);
    };
    std::vector<int> chain_of(d.flops.size(), -1), position_of(d.flops.size(), -1);
    for (int k = 0; k < nchains; k++)
        for (size_t p = 0; p < d.chains[k].flops.size(); p++) {
            chain_of[d.chains[k].flops[p]] = k;
            position_of[d.chains[k].flops[p]] = (int)p;
        }

    // good unload, compared window only
    std::vector<std::vector<int>> good_out(nchains);
    for (int k = 0; k < nchains; k++) {
        const Chain &ch = d.chains[k];
        int last = (int)ch.flops.size() - 1;
        int out_parity = ch.parity ^ ch.in_parity[last];
        good_out[k].assign(stim.cycles, -1);
        for (int c = 0; c < stim.cycles; c++) {
            Word w = shifted(good_state(k, last, c), out_parity);
            good_out[k][c] = (w.one & 1) ? 1 : (w.zero & 1) ? 0 : -1;
        }
    }

    std::vector<ShiftWord> words;
    for (size_t i = 0; i < faults.size(); i += 64) {
        ShiftWord w;
        for (size_t j = i; j < faults.size() && j < i + 64; j++) w.faults.push_back((int)j);
        words.push_back(w);
    }

    auto run_word = [&](const ShiftWord &sw, std::vector<Word> &values, std::vector<char> &gate_in_cone,
                        std::vector<char> &net_mark, std::vector<int> &inj_of_gate) {
        // injections of this word
        struct GateInjection {
            int input;
            uint64_t mask;
            int stuck;
        };
        std::vector<std::vector<GateInjection>> lists;
        std::vector<std::pair<int, std::pair<uint64_t, int>>> stems;
        std::vector<int> touched_gates;
        for (size_t b = 0; b < sw.faults.size(); b++) {
            const ShiftFault &f = faults[sw.faults[b]];
            uint64_t m = 1ull << b;
            if (f.stem >= 0) stems.push_back({f.stem, {m, f.stuck}});
            for (const Injection &j : f.injections) {
                if (inj_of_gate[j.gate] < 0) {
                    inj_of_gate[j.gate] = (int)lists.size();
                    lists.emplace_back();
                    touched_gates.push_back(j.gate);
                }
                lists[inj_of_gate[j.gate]].push_back({j.input, m, f.stuck});
            }
        }

        // forward cone of the sites up to next-state gates
        std::vector<int> stack;
        std::vector<char> affected_flop(d.flops.size(), 0);
        std::vector<int> cone_nets;
        auto visit_gate = [&](int g) { stack.push_back(g); };
        std::vector<char> gate_seen(d.gates.size(), 0);
        for (int g : touched_gates) visit_gate(g);
        for (auto &s : stems)
            for (int g : d.nets[s.first].fanout) visit_gate(g);
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            if (gate_seen[g]) continue;
            gate_seen[g] = 1;
            const Gate &gate = d.gates[g];
            if (gate.kind == GateKind::Next) {
                const Cell &cell = d.cells[gate.cell];
                if (cell.flop >= 0 && d.flops[cell.flop].scan) affected_flop[cell.flop] = 1;
                continue;
            }
            for (int h : d.nets[gate.out].fanout) stack.push_back(h);
        }

        // backward cone of the affected next-state gates
        std::vector<int> roots;
        std::vector<char> chain_affected(nchains, 0);
        for (size_t fl = 0; fl < d.flops.size(); fl++)
            if (affected_flop[fl]) {
                roots.push_back(d.flops[fl].next_gate);
                chain_affected[chain_of[fl]] = 1;
            }
        std::vector<int> source_nets;
        for (int g : roots) stack.push_back(g);
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            if (gate_in_cone[g]) continue;
            gate_in_cone[g] = 1;
            const Gate &gate = d.gates[g];
            for (int k = 0; k < gate.count; k++) {
                int n = d.gate_nets[gate.first + k];
                if (net_mark[n]) continue;
                net_mark[n] = 1;
                cone_nets.push_back(n);
                if (d.nets[n].source == NetSource::Gate) stack.push_back(d.nets[n].gate);
                else source_nets.push_back(n);
            }
        }
        std::vector<int> cone;
        for (int g : d.order)
            if (gate_in_cone[g]) cone.push_back(g);

        // states of affected chains
        std::vector<std::vector<Word>> state(nchains);
        // from the restart cycle: the good state up to the first affected flop of a chain, X from there on
        for (int k = 0; k < nchains; k++) {
            if (!chain_affected[k]) continue;
            const Chain &ch = d.chains[k];
            state[k].assign(ch.flops.size(), Word{});
            for (size_t p = 0; p < ch.flops.size() && !affected_flop[ch.flops[p]]; p++)
                state[k][p] = good_state(k, (int)p, stim.restart);
        }
        for (size_t b = 0; b < sw.faults.size(); b++) {
            const ShiftFault &f = faults[sw.faults[b]];
            for (auto &sv : f.start) {
                if (!chain_affected[chain_of[sv.first]]) continue;
                Word &w = state[chain_of[sv.first]][position_of[sv.first]];
                if (sv.second) {
                    w.one |= 1ull << b;
                    w.zero &= ~(1ull << b);
                } else {
                    w.zero |= 1ull << b;
                    w.one &= ~(1ull << b);
                }
            }
        }
        uint64_t detected = 0;
        uint64_t all = sw.faults.size() == 64 ? ~0ull : ((1ull << sw.faults.size()) - 1);
        std::vector<std::vector<Word>> next_state(nchains);

        for (int c = stim.restart; c < stim.cycles && detected != all; c++) {
            // unload sample before the edge
            for (int k = 0; k < nchains; k++) {
                if (!chain_affected[k]) continue;
                bool compared = false;
                for (auto &w : stim.windows[k])
                    if (c >= w.first && c <= w.second) compared = true;
                if (!compared) continue;
                int g = good_out[k][c];
                if (g < 0) continue;
                const Chain &ch = d.chains[k];
                int last = (int)ch.flops.size() - 1;
                Word w = shifted(state[k][last], ch.parity ^ ch.in_parity[last]);
                detected |= word_diff(w, word_const(g));
            }

            // sources of the cone
            for (int n : source_nets) {
                const Net &net = d.nets[n];
                Word v;
                switch (net.source) {
                case NetSource::Const0: v = word_const(0); break;
                case NetSource::Const1: v = word_const(1); break;
                case NetSource::Input: {
                    const Port &p = d.ports[net.input_port];
                    if (p.role == PortRole::ScanIn) {
                        int k = -1;
                        for (int j = 0; j < nchains; j++)
                            if (d.chains[j].scan_in_port == net.input_port) k = j;
                        v = k >= 0 ? scan_in_value(k, c) : Word{};
                    } else {
                        v = stim.port_value[net.input_port];
                    }
                    break;
                }
                case NetSource::State: {
                    const Flop &f = d.flops[net.flop];
                    if (!f.scan) v = f.held_value < 0 ? Word{} : word_const(f.held_value);
                    else if (chain_affected[f.chain]) v = state[f.chain][f.position];
                    else v = good_state(f.chain, f.position, c);
                    break;
                }
                default: v = Word{}; break;
                }
                values[n] = v;
            }
            for (auto &s : stems) {
                if (d.nets[s.first].source == NetSource::Gate) continue;
                Word &v = values[s.first];
                uint64_t m = s.second.first;
                if (s.second.second) {
                    v.one |= m;
                    v.zero &= ~m;
                } else {
                    v.zero |= m;
                    v.one &= ~m;
                }
            }
            Word in[16];
            for (int g : cone) {
                const Gate &gate = d.gates[g];
                for (int k = 0; k < gate.count; k++) in[k] = values[d.gate_nets[gate.first + k]];
                if (inj_of_gate[g] >= 0)
                    for (const GateInjection &j : lists[inj_of_gate[g]]) {
                        if (j.stuck) {
                            in[j.input].one |= j.mask;
                            in[j.input].zero &= ~j.mask;
                        } else {
                            in[j.input].zero |= j.mask;
                            in[j.input].one &= ~j.mask;
                        }
                    }
                Word out = d.funcs->funcs[gate.func].eval(in);
                for (auto &s : stems)
                    if (s.first == gate.out) {
                        if (s.second.second) {
                            out.one |= s.second.first;
                            out.zero &= ~s.second.first;
                        } else {
                            out.zero |= s.second.first;
                            out.one &= ~s.second.first;
                        }
                    }
                values[gate.out] = out;
            }

            // edge
            for (int k = 0; k < nchains; k++) {
                if (!chain_affected[k]) continue;
                const Chain &ch = d.chains[k];
                std::vector<Word> &st = state[k];
                std::vector<Word> &nx = next_state[k];
                nx.resize(st.size());
                for (size_t p = 0; p < st.size(); p++) {
                    int fl = ch.flops[p];
                    if (affected_flop[fl]) nx[p] = values[d.flops[fl].next];
                    else if (p == 0) nx[p] = shifted(scan_in_value(k, c), ch.in_parity[0]);
                    else nx[p] = shifted(st[p - 1], ch.in_parity[p] ^ ch.in_parity[p - 1]);
                }
                st.swap(nx);
            }
        }
        for (size_t b = 0; b < sw.faults.size(); b++)
            if ((detected >> b) & 1) result[sw.faults[b]] = 1;

        for (int g : touched_gates) inj_of_gate[g] = -1;
        for (int g : cone) gate_in_cone[g] = 0;
        for (int n : cone_nets) net_mark[n] = 0;
    };

    if (d.chains.empty() || faults.empty()) return result;
    for (int k = 0; k < nchains; k++)
        if ((int)stim.scan_in[k].size() < stim.cycles) {
            error = "shift stimulus too short";
            return result;
        }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t]() {
            std::vector<Word> values(d.nets.size());
            std::vector<char> gate_in_cone(d.gates.size(), 0), net_mark(d.nets.size(), 0);
            std::vector<int> inj_of_gate(d.gates.size(), -1);
            for (size_t i = t; i < words.size(); i += threads) run_word(words[i], values, gate_in_cone, net_mark, inj_of_gate);
        });
    for (auto &t : pool) t.join();
    return result;
}
