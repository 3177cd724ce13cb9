// ----------------------------------------------------------------------------
// design.cpp  Netlist to gate model, clock and scan tracing
// ----------------------------------------------------------------------------

#include "design.h"

#include <algorithm>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <unordered_map>

namespace {

int make_func(FuncTable &table, int inputs, const std::function<bool(uint32_t)> &fn, const std::string &text) {
    Func f;
    f.inputs = inputs;
    f.text = text;
    f.table.assign(((1u << inputs) + 63) / 64, 0);
    for (uint32_t m = 0; m < (1u << inputs); m++) f.set(m, fn(m));
    f.finish();
    return table.add(std::move(f));
}

} // namespace

std::string Design::pin_name(int pin) const {
    const CellPin &p = pins[pin];
    return cells[p.cell].name + "/" + lib->cells[cells[p.cell].lib].pins[p.lib_pin].name;
}

int Design::net_index(const std::string &n) const {
    for (const Port &p : ports)
        if (p.name == n) return p.net;
    for (size_t i = 0; i < nets.size(); i++)
        if (nets[i].name == n) return (int)i;
    return -1;
}

// ============================================================================
// Build
// ============================================================================

bool Design::build(const VModule &m, const std::vector<std::string> &clock_names, const std::string &scan_enable,
                   const std::vector<std::pair<std::string, int>> &holds, std::string &error) {
    top = m.name;
    std::unordered_map<std::string, int> net_of;

    // aliases from assign statements
    std::unordered_map<std::string, std::string> alias;
    for (auto &a : m.assigns) alias[a.first] = a.second;
    auto resolve = [&](std::string n) {
        for (int guard = 0; guard < 1000 && alias.count(n); guard++) n = alias[n];
        return n;
    };
    auto get_net = [&](const std::string &raw) {
        std::string n = resolve(raw);
        auto it = net_of.find(n);
        if (it != net_of.end()) return it->second;
        Net net;
        net.name = n;
        if (n == "1'b0") net.source = NetSource::Const0;
        if (n == "1'b1") net.source = NetSource::Const1;
        nets.push_back(net);
        net_of[n] = (int)nets.size() - 1;
        return (int)nets.size() - 1;
    };

    // ports
    for (const std::string &pn : m.port_order) {
        auto it = m.ports.find(pn);
        if (it == m.ports.end()) {
            error = "port " + pn + " has no direction";
            return false;
        }
        if (it->second.direction == 3) {
            error = "inout port " + pn + " is not supported";
            return false;
        }
        for (const std::string &bit : m.port_bits(it->second)) {
            Port p;
            p.name = bit;
            p.input = it->second.direction == 1;
            p.net = get_net(bit);
            p.role = p.input ? PortRole::Free : PortRole::Output;
            ports.push_back(p);
        }
    }
    for (size_t i = 0; i < ports.size(); i++) {
        Net &n = nets[ports[i].net];
        if (ports[i].input) {
            if (n.source != NetSource::None) {
                error = "input port " + ports[i].name + " shares its net with another driver";
                return false;
            }
            n.source = NetSource::Input;
            n.input_port = (int)i;
        } else {
            n.output_ports.push_back((int)i);
        }
    }
    auto port_index = [&](const std::string &n) {
        for (size_t i = 0; i < ports.size(); i++)
            if (ports[i].name == n) return (int)i;
        return -1;
    };
    for (const std::string &c : clock_names) {
        int p = port_index(c);
        if (p < 0 || !ports[p].input) {
            error = "clock port " + c + " not found";
            return false;
        }
        ports[p].role = PortRole::Clock;
        clocks.push_back(c);
        clock_ports.push_back(p);
    }
    if (!scan_enable.empty()) {
        scan_enable_port = port_index(scan_enable);
        if (scan_enable_port < 0) {
            error = "scan enable port " + scan_enable + " not found";
            return false;
        }
        ports[scan_enable_port].role = PortRole::ScanEnable;
    }
    for (auto &h : holds) {
        int p = port_index(h.first);
        if (p < 0 || !ports[p].input) {
            error = "held port " + h.first + " not found";
            return false;
        }
        ports[p].role = PortRole::Hold;
        ports[p].hold_value = h.second;
    }

    // cells
    for (const VInstance &inst : m.instances) {
        int li;
        {
            auto it = lib->by_name.find(inst.type);
            if (it == lib->by_name.end()) {
                // tap and fill cells have no signal pins and no timing views
                bool connected = false;
                for (const VConnection &c : inst.connections)
                    for (const std::string &b : c.bits)
                        if (!b.empty()) connected = true;
                if (!connected) {
                    physical_only++;
                    continue;
                }
                error = "line " + std::to_string(inst.line) + ": cell " + inst.type + " of " + inst.name +
                        " is in no library";
                return false;
            }
            li = it->second;
        }
        const LibCell &lc = lib->cells[li];
        if (lc.kind == CellKind::Fill) continue;
        if (lc.kind == CellKind::Unsupported) {
            error = "line " + std::to_string(inst.line) + ": " + inst.name + ": " + lc.problem;
            return false;
        }
        Cell cell;
        cell.name = inst.name;
        cell.lib = li;
        cell.first_pin = (int)pins.size();
        cell.pin_count = (int)lc.pins.size();
        int ci = (int)cells.size();
        for (size_t i = 0; i < lc.pins.size(); i++) {
            CellPin p;
            p.cell = ci;
            p.lib_pin = (int)i;
            p.output = lc.pins[i].output;
            pins.push_back(p);
        }
        for (const VConnection &c : inst.connections) {
            std::vector<int> targets;
            int direct = lc.pin_index(c.pin);
            if (direct >= 0) targets.push_back(direct);
            else
                for (size_t i = 0; i < lc.pins.size(); i++)
                    if (lc.pins[i].name.compare(0, c.pin.size() + 1, c.pin + "[") == 0) targets.push_back((int)i);
            if (targets.empty()) {
                error = "line " + std::to_string(inst.line) + ": " + inst.name + " has no pin " + c.pin;
                return false;
            }
            if (!c.bits.empty() && c.bits.size() != targets.size()) {
                error = "line " + std::to_string(inst.line) + ": " + inst.name + " pin " + c.pin + " width " +
                        std::to_string(c.bits.size()) + ", library " + std::to_string(targets.size());
                return false;
            }
            for (size_t k = 0; k < c.bits.size(); k++) {
                if (c.bits[k].empty()) continue;
                pins[cell.first_pin + targets[k]].net = get_net(c.bits[k]);
            }
        }
        if (lc.kind == CellKind::Flop) cell.role = CellRole::Flop;
        else if (lc.kind == CellKind::ClockGate) cell.role = CellRole::ClockGate;
        else if (lc.kind == CellKind::Macro) cell.role = CellRole::Macro;
        else if (lc.tie) cell.role = CellRole::Tie;
        cells.push_back(cell);
    }

    if (physical_only) notes.push_back(std::to_string(physical_only) + " instances without pins or Liberty (tap and fill cells) skipped");

    // unconnected pins get nets of their own
    for (size_t i = 0; i < pins.size(); i++) {
        if (pins[i].net >= 0) continue;
        Net n;
        n.name = pin_name((int)i);
        n.source = pins[i].output ? NetSource::None : NetSource::Unknown;
        nets.push_back(n);
        pins[i].net = (int)nets.size() - 1;
        if (!pins[i].output) notes.push_back("input pin " + pin_name((int)i) + " is unconnected and taken as X");
    }

    // drivers and loads
    for (size_t i = 0; i < pins.size(); i++) {
        Net &n = nets[pins[i].net];
        if (pins[i].output) {
            if (n.driver_pin >= 0 || n.source == NetSource::Input || n.source == NetSource::Const0 ||
                n.source == NetSource::Const1) {
                error = "net " + n.name + " has more than one driver (" + pin_name((int)i) + ")";
                return false;
            }
            n.driver_pin = (int)i;
        } else {
            n.loads.push_back((int)i);
        }
    }

    FuncTable &ft = *funcs;
    int buf = make_func(ft, 1, [](uint32_t m) { return m & 1; }, "A");
    int inv = make_func(ft, 1, [](uint32_t m) { return !(m & 1); }, "!A");

    auto add_gate = [&](GateKind kind, int func, int out, int cell, const std::vector<int> &in_nets,
                        const std::vector<int> &in_pins) {
        Gate g;
        g.kind = kind;
        g.func = func;
        g.out = out;
        g.cell = cell;
        g.first = (int)gate_nets.size();
        g.count = (int)in_nets.size();
        for (size_t i = 0; i < in_nets.size(); i++) {
            gate_nets.push_back(in_nets[i]);
            gate_pins.push_back(in_pins[i]);
        }
        gates.push_back(g);
        int gi = (int)gates.size() - 1;
        nets[out].source = NetSource::Gate;
        nets[out].gate = gi;
        if (cell >= 0) cells[cell].gates.push_back(gi);
        return gi;
    };

    // combinational gates, flop outputs, clock gate enables
    for (size_t ci = 0; ci < cells.size(); ci++) {
        Cell &cell = cells[ci];
        const LibCell &lc = lib->cells[cell.lib];
        if (cell.role == CellRole::Comb || cell.role == CellRole::Tie) {
            std::vector<int> in_nets, in_pins;
            for (int p : lc.inputs) {
                in_pins.push_back(cell.first_pin + p);
                in_nets.push_back(pins[cell.first_pin + p].net);
            }
            for (int o : lc.outputs) add_gate(GateKind::Cell, lc.pins[o].func, pins[cell.first_pin + o].net, (int)ci,
                                              in_nets, in_pins);
        } else if (cell.role == CellRole::Flop) {
            Flop f;
            f.cell = (int)ci;
            Net sn;
            sn.name = cell.name + "/<state>";
            sn.source = NetSource::State;
            sn.flop = (int)flops.size();
            nets.push_back(sn);
            f.state = (int)nets.size() - 1;
            cell.flop = (int)flops.size();
            flops.push_back(f);
            for (int o : lc.outputs)
                add_gate(GateKind::FlopOut, lc.pins[o].state_polarity ? inv : buf, pins[cell.first_pin + o].net,
                         (int)ci, {f.state}, {-1});
        } else if (cell.role == CellRole::ClockGate) {
            ClockGateInfo g;
            g.cell = (int)ci;
            Net en;
            en.name = cell.name + "/<enable>";
            nets.push_back(en);
            g.enable = (int)nets.size() - 1;
            std::vector<int> in_nets, in_pins;
            for (int p : lc.gate_inputs) {
                in_pins.push_back(cell.first_pin + p);
                in_nets.push_back(pins[cell.first_pin + p].net);
            }
            cell.clock_gate = (int)clock_gates.size();
            g.enable_gate = add_gate(GateKind::Enable, lc.enable_func, g.enable, (int)ci, in_nets, in_pins);
            clock_gates.push_back(g);
            Net &gclk = nets[pins[cell.first_pin + lc.gate_out_pin].net];
            gclk.source = NetSource::Const0;
        } else if (cell.role == CellRole::Macro) {
            for (int o : lc.outputs) nets[pins[cell.first_pin + o].net].source = NetSource::Unknown;
        }
    }
    for (Net &n : nets)
        if (n.source == NetSource::None) {
            if (n.driver_pin < 0 && !n.loads.empty())
                notes.push_back("net " + n.name + " has no driver and is taken as X");
            n.source = NetSource::Unknown;
        }

    // ------------------------------------------------------------------------
    // Clock trees
    // ------------------------------------------------------------------------

    clock_net.assign(nets.size(), 0);
    clock_net_domain.assign(nets.size(), -1);
    std::vector<int> flop_seen(flops.size(), 0);
    int data_loads = 0;
    for (size_t d = 0; d < clock_ports.size(); d++) {
        struct Item {
            int net;
            int parity;
            std::vector<int> gates;
        };
        std::vector<Item> stack{{ports[clock_ports[d]].net, 0, {}}};
        while (!stack.empty()) {
            Item it = stack.back();
            stack.pop_back();
            if (clock_net[it.net]) {
                error = "clock net " + nets[it.net].name + " is reached twice";
                return false;
            }
            clock_net[it.net] = 1;
            clock_net_domain[it.net] = (int)d;
            clock_nets.push_back(it.net);
            for (int p : nets[it.net].loads) {
                Cell &cell = cells[pins[p].cell];
                const LibCell &lc = lib->cells[cell.lib];
                int lp = pins[p].lib_pin;
                if (cell.role == CellRole::Flop && lp == lc.clock_pin) {
                    Flop &f = flops[cell.flop];
                    if (flop_seen[cell.flop]++) {
                        error = "flop " + cell.name + " has two clocks";
                        return false;
                    }
                    f.domain = (int)d;
                    f.clock_inverted = (it.parity ^ (lc.clock_falling ? 1 : 0)) != 0;
                    f.gates_on_path = it.gates;
                } else if (cell.role == CellRole::ClockGate && lp == lc.clock_pin) {
                    clock_gates[cell.clock_gate].domain = (int)d;
                    Item next{pins[cell.first_pin + lc.gate_out_pin].net, it.parity, it.gates};
                    next.gates.push_back(cell.clock_gate);
                    stack.push_back(next);
                } else if (cell.role == CellRole::Macro) {
                } else if (cell.role == CellRole::Comb && lc.outputs.size() == 1) {
                    int idx = -1;
                    for (size_t k = 0; k < lc.inputs.size(); k++)
                        if (lc.inputs[k] == lp) idx = (int)k;
                    int pol = funcs->funcs[lc.pins[lc.outputs[0]].func].single_input_polarity(idx);
                    if (pol < 0) {
                        data_loads++;
                        if (data_loads <= 10)
                            notes.push_back("clock " + clock_names[d] + " reaches data pin " + pin_name(p));
                        continue;
                    }
                    stack.push_back({pins[cell.first_pin + lc.outputs[0]].net, it.parity ^ pol, it.gates});
                } else {
                    data_loads++;
                    if (data_loads <= 10) notes.push_back("clock " + clock_names[d] + " reaches data pin " + pin_name(p));
                }
            }
        }
    }
    if (data_loads) notes.push_back(std::to_string(data_loads) + " clock loads are data pins (taken as 0 in capture)");
    for (size_t i = 0; i < flops.size(); i++) {
        if (flops[i].domain < 0) notes.push_back("flop " + cells[flops[i].cell].name + " has no clock from a clock port");
        if (flops[i].clock_inverted)
            notes.push_back("flop " + cells[flops[i].cell].name + " is clocked on the falling edge of its clock");
    }

    // ------------------------------------------------------------------------
    // Scan enable tree
    // ------------------------------------------------------------------------

    if (scan_enable_port >= 0) {
        std::vector<std::pair<int, int>> stack{{ports[scan_enable_port].net, 0}};
        std::vector<char> seen(nets.size(), 0);
        while (!stack.empty()) {
            auto [net, parity] = stack.back();
            stack.pop_back();
            if (seen[net]) continue;
            seen[net] = 1;
            scan_enable_nets.push_back(net);
            for (int p : nets[net].loads) {
                Cell &cell = cells[pins[p].cell];
                const LibCell &lc = lib->cells[cell.lib];
                int lp = pins[p].lib_pin;
                scan_enable_pins.push_back(p);
                if (cell.role == CellRole::Comb && lc.outputs.size() == 1) {
                    int idx = -1;
                    for (size_t k = 0; k < lc.inputs.size(); k++)
                        if (lc.inputs[k] == lp) idx = (int)k;
                    int pol = funcs->funcs[lc.pins[lc.outputs[0]].func].single_input_polarity(idx);
                    if (pol >= 0) stack.push_back({pins[cell.first_pin + lc.outputs[0]].net, parity ^ pol});
                    else notes.push_back("scan enable reaches logic pin " + pin_name(p));
                } else if (cell.role == CellRole::Flop && lp == lc.scan_enable_pin) {
                    if (parity) notes.push_back("scan enable reaches " + pin_name(p) + " inverted");
                } else if (cell.role == CellRole::ClockGate && lp == lc.gate_test_pin) {
                    if (parity) notes.push_back("scan enable reaches " + pin_name(p) + " inverted");
                } else {
                    notes.push_back("scan enable reaches pin " + pin_name(p));
                }
            }
        }
    }

    // ------------------------------------------------------------------------
    // Next-state gates
    // ------------------------------------------------------------------------

    std::map<std::pair<int, int>, int> and_funcs;
    for (size_t fi = 0; fi < flops.size(); fi++) {
        Flop &f = flops[fi];
        Cell &cell = cells[f.cell];
        const LibCell &lc = lib->cells[cell.lib];
        if (f.gates_on_path.size() == 1) {
            f.enable = clock_gates[f.gates_on_path[0]].enable;
        } else if (f.gates_on_path.size() > 1) {
            int n = (int)f.gates_on_path.size();
            if (!and_funcs.count({n, 0}))
                and_funcs[{n, 0}] = make_func(ft, n, [n](uint32_t m) { return m == (1u << n) - 1; }, "AND");
            Net en;
            en.name = cell.name + "/<enable>";
            nets.push_back(en);
            f.enable = (int)nets.size() - 1;
            std::vector<int> in_nets, in_pins;
            for (int g : f.gates_on_path) {
                in_nets.push_back(clock_gates[g].enable);
                in_pins.push_back(-1);
            }
            add_gate(GateKind::EnableAnd, and_funcs[{n, 0}], f.enable, f.cell, in_nets, in_pins);
        }
        int nd = (int)lc.data_inputs.size();
        bool gated = f.enable >= 0;
        int inputs = nd + (gated ? 1 : 0) + 1;
        const Func &next = funcs->funcs[lc.next_func];
        int fn = make_func(
            ft, inputs,
            [&](uint32_t m) {
                bool s = (m >> (inputs - 1)) & 1;
                bool en = gated ? ((m >> nd) & 1) : true;
                return en ? next.value(m & ((1u << nd) - 1)) : s;
            },
            lc.name + " next");
        Net nn;
        nn.name = cell.name + "/<next>";
        nets.push_back(nn);
        f.next = (int)nets.size() - 1;
        std::vector<int> in_nets, in_pins;
        for (int p : lc.data_inputs) {
            in_pins.push_back(cell.first_pin + p);
            in_nets.push_back(pins[cell.first_pin + p].net);
        }
        if (gated) {
            in_nets.push_back(f.enable);
            in_pins.push_back(-1);
        }
        in_nets.push_back(f.state);
        in_pins.push_back(-1);
        f.next_gate = add_gate(GateKind::Next, fn, f.next, f.cell, in_nets, in_pins);
    }

    // ------------------------------------------------------------------------
    // Fanout and levels
    // ------------------------------------------------------------------------

    for (size_t g = 0; g < gates.size(); g++)
        for (int k = 0; k < gates[g].count; k++) nets[gate_nets[gates[g].first + k]].fanout.push_back((int)g);
    std::vector<int> pending(gates.size());
    std::vector<int> ready;
    for (size_t g = 0; g < gates.size(); g++) {
        int waiting = 0;
        for (int k = 0; k < gates[g].count; k++)
            if (nets[gate_nets[gates[g].first + k]].source == NetSource::Gate) waiting++;
        pending[g] = waiting;
        if (!waiting) ready.push_back((int)g);
    }
    order.clear();
    for (size_t head = 0; head < ready.size(); head++) {
        int g = ready[head];
        int level = 0;
        for (int k = 0; k < gates[g].count; k++) level = std::max(level, nets[gate_nets[gates[g].first + k]].level);
        gates[g].level = level + 1;
        nets[gates[g].out].level = level + 1;
        max_level = std::max(max_level, level + 1);
        order.push_back(g);
        for (int h : nets[gates[g].out].fanout)
            if (--pending[h] == 0) ready.push_back(h);
    }
    if (order.size() != gates.size()) {
        std::string names;
        int shown = 0;
        for (size_t g = 0; g < gates.size() && shown < 5; g++)
            if (pending[g] > 0) {
                names += " " + (gates[g].cell >= 0 ? cells[gates[g].cell].name : nets[gates[g].out].name);
                shown++;
            }
        error = "combinational loop through" + names;
        return false;
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return gates[a].level < gates[b].level; });
    return true;
}

// ============================================================================
// Scan chains
// ============================================================================

bool Design::trace_chains(const std::vector<Word> &shift_values, std::string &error) {
    std::map<int, int> scan_in, scan_out;
    for (size_t i = 0; i < ports.size(); i++) {
        const std::string &n = ports[i].name;
        auto index = [&](const std::string &base) {
            if (n.compare(0, base.size() + 1, base + "[") == 0) return std::stoi(n.substr(base.size() + 1));
            if (n == base) return 0;
            return -1;
        };
        if (ports[i].input && ports[i].role == PortRole::Free && index("scan_in") >= 0) {
            ports[i].role = PortRole::ScanIn;
            scan_in[index("scan_in")] = (int)i;
        }
        if (!ports[i].input && index("scan_out") >= 0) {
            ports[i].role = PortRole::ScanOut;
            scan_out[index("scan_out")] = (int)i;
        }
    }
    std::vector<char> on_chain(flops.size(), 0);
    for (auto &si : scan_in) {
        Chain ch;
        ch.index = si.first;
        ch.scan_in_port = si.second;
        ports[si.second].chain = si.first;
        if (!scan_out.count(si.first)) {
            error = "chain " + std::to_string(si.first) + " has no scan_out port";
            return false;
        }
        ch.scan_out_port = scan_out[si.first];
        ports[ch.scan_out_port].chain = si.first;
        int net = ports[si.second].net;
        int parity = 0;
        ch.path_nets.push_back(net);
        for (;;) {
            // next SI pin or scan_out port through buffers and inverters
            struct Hit {
                int flop, port, parity;
                std::vector<int> pins, nets;
            };
            std::vector<Hit> hits;
            std::function<void(int, int, std::vector<int> &, std::vector<int> &, int)> walk =
                [&](int n, int par, std::vector<int> &path, std::vector<int> &pnets, int depth) {
                    if (depth > 64) return;
                    for (int op : nets[n].output_ports)
                        if (op == ch.scan_out_port) hits.push_back({-1, op, par, path, pnets});
                    for (int p : nets[n].loads) {
                        Cell &cell = cells[pins[p].cell];
                        const LibCell &lc = lib->cells[cell.lib];
                        if (cell.role == CellRole::Flop && pins[p].lib_pin == lc.scan_in_pin) {
                            path.push_back(p);
                            hits.push_back({cell.flop, -1, par, path, pnets});
                            path.pop_back();
                        } else if (cell.role == CellRole::Comb && lc.outputs.size() == 1) {
                            // passes the chain when the other inputs hold it open in shift
                            Word in[16];
                            for (size_t k = 0; k < lc.inputs.size(); k++) {
                                int pk = cell.first_pin + lc.inputs[k];
                                in[k] = pk == p ? Word{2, 1} : shift_values[pins[pk].net];
                            }
                            Word o = funcs->funcs[lc.pins[lc.outputs[0]].func].eval(in);
                            if (((o.one | o.zero) & 3) != 3 || ((o.one & 1) == ((o.one >> 1) & 1))) continue;
                            int pol = (int)(o.one & 1);
                            int out_pin = cell.first_pin + lc.outputs[0];
                            path.push_back(p);
                            path.push_back(out_pin);
                            pnets.push_back(pins[out_pin].net);
                            walk(pins[out_pin].net, par ^ pol, path, pnets, depth + 1);
                            path.pop_back();
                            path.pop_back();
                            pnets.pop_back();
                        }
                    }
                };
            std::vector<int> path, pnets;
            walk(net, parity, path, pnets, 0);
            if (hits.size() != 1) {
                error = "chain " + std::to_string(ch.index) + " after " + std::to_string(ch.flops.size()) +
                        " flops: " + std::to_string(hits.size()) + " next scan inputs from net " + nets[net].name;
                return false;
            }
            Hit h = hits[0];
            for (int p : h.pins) ch.path_pins.push_back(p);
            for (int n2 : h.nets) ch.path_nets.push_back(n2);
            if (h.port >= 0) {
                ch.parity = h.parity;
                break;
            }
            Flop &f = flops[h.flop];
            if (on_chain[h.flop]) {
                error = "flop " + cells[f.cell].name + " is reached twice by the chains";
                return false;
            }
            on_chain[h.flop] = 1;
            const LibCell &lc = lib->cells[cells[f.cell].lib];
            // state value loaded from SI
            const Func &nf = funcs->funcs[lc.next_func];
            int ise = -1;
            for (size_t k = 0; k < lc.data_inputs.size(); k++)
                if (lc.data_inputs[k] == lc.scan_enable_pin) ise = (int)k;
            int s_at_si0 = nf.value(1u << ise);
            int s_parity = h.parity ^ s_at_si0;
            f.scan = true;
            f.chain = ch.index;
            f.position = (int)ch.flops.size();
            ch.flops.push_back(h.flop);
            ch.in_parity.push_back(s_parity);
            if (lc.outputs.size() != 1) {
                error = "scan flop " + cells[f.cell].name + " has more than one output";
                return false;
            }
            int out_pin = cells[f.cell].first_pin + lc.outputs[0];
            ch.path_pins.push_back(out_pin);
            net = pins[out_pin].net;
            ch.path_nets.push_back(net);
            parity = s_parity ^ lc.pins[lc.outputs[0]].state_polarity;
        }
        for (int fl : ch.flops) {
            if (ch.domain < 0) ch.domain = flops[fl].domain;
            if (flops[fl].domain != ch.domain) {
                error = "chain " + std::to_string(ch.index) + " mixes clock domains at " + cells[flops[fl].cell].name;
                return false;
            }
        }
        chains.push_back(ch);
    }
    for (size_t i = 0; i < flops.size(); i++) {
        const LibCell &lc = lib->cells[cells[flops[i].cell].lib];
        if (!on_chain[i] && lc.scan_in_pin >= 0)
            notes.push_back("scan flop " + cells[flops[i].cell].name + " is on no chain and is treated as non-scan");
    }
    return true;
}

bool Design::check_chain_report(const std::string &path, std::string &error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot read chain report " + path;
        return false;
    }
    std::string line;
    std::set<int> seen;
    bool header = false;
    while (std::getline(in, line)) {
        std::istringstream ls(line);
        std::vector<std::string> w;
        std::string t;
        while (ls >> t) w.push_back(t);
        if (w.empty() || w[0][0] == '#') continue;
        if (w[0] == "chain") {
            header = true;
            continue;
        }
        if (w.size() < 4) {
            error = "chain report line not understood: " + line;
            return false;
        }
        int k = std::stoi(w[0]);
        const Chain *ch = nullptr;
        for (const Chain &c : chains)
            if (c.index == k) ch = &c;
        if (!ch) {
            error = "chain report names chain " + w[0] + ", which the netlist lacks";
            return false;
        }
        seen.insert(k);
        int length = std::stoi(w[2]);
        int parity = w[3] == "odd" ? 1 : w[3] == "even" ? 0 : -1;
        if (parity < 0) {
            error = "chain report parity '" + w[3] + "' not understood";
            return false;
        }
        if ((int)ch->flops.size() != length) {
            error = "chain " + w[0] + ": traced " + std::to_string(ch->flops.size()) + " flops, report " + w[2];
            return false;
        }
        if (ch->parity != parity) {
            error = "chain " + w[0] + ": traced parity " + (ch->parity ? "odd" : "even") + ", report " + w[3];
            return false;
        }
        if (clocks[ch->domain] != w[1]) {
            error = "chain " + w[0] + ": traced clock " + clocks[ch->domain] + ", report " + w[1];
            return false;
        }
        if (w.size() >= 7 && w[5] == "..") {
            if (cells[flops[ch->flops.front()].cell].name != w[4] || cells[flops[ch->flops.back()].cell].name != w[6]) {
                error = "chain " + w[0] + ": first or last flop differs from the report";
                return false;
            }
        }
    }
    if (!header) {
        error = "chain report " + path + " has no header line";
        return false;
    }
    if (seen.size() != chains.size()) {
        error = "chain report lists " + std::to_string(seen.size()) + " chains, the netlist has " +
                std::to_string(chains.size());
        return false;
    }
    return true;
}
