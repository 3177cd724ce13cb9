// ----------------------------------------------------------------------------
// faults.cpp  Fault list, equivalence collapsing and fault groups
// ----------------------------------------------------------------------------

#include "faults.h"

#include <algorithm>
#include <functional>
#include <numeric>

const char *class_name(int c) {
    static const char *names[] = {"DT", "DI", "UT_TIED", "UT_UNUSED", "UT_BLOCKED", "UT_REDUNDANT", "AU", "AB", "ND"};
    return c >= 0 && c < CLASS_COUNT ? names[c] : "?";
}

const char *group_name(int g) {
    static const char *names[] = {"other", "spare", "out_of_chain", "shadow"};
    return g >= 0 && g < 4 ? names[g] : "?";
}

// ============================================================================
// Fault list
// ============================================================================

void FaultList::build(const Design &d) {
    all.clear();
    for (size_t ci = 0; ci < d.cells.size(); ci++) {
        const Cell &cell = d.cells[ci];
        if (cell.role == CellRole::Macro) continue;
        const LibCell &lc = d.lib->cells[cell.lib];
        for (int lp = 0; lp < cell.pin_count; lp++) {
            int pin = cell.first_pin + lp;
            for (int v = 0; v < 2; v++) {
                Fault f;
                f.pin = pin;
                f.stuck = v;
                f.group = d.pin_group.empty() ? cell.group : d.pin_group[pin];
                f.net = d.pins[pin].net;
                bool out = lc.pins[lp].output;
                if (cell.role == CellRole::ClockGate) {
                    if (lp == lc.clock_pin || lp == lc.gate_out_pin) f.kind = SiteKind::Clock;
                    else f.kind = SiteKind::Branch;
                } else if (cell.role == CellRole::Flop && lp == lc.clock_pin) {
                    f.kind = SiteKind::Clock;
                } else {
                    f.kind = out ? SiteKind::Stem : SiteKind::Branch;
                }
                if (f.kind == SiteKind::Branch) {
                    for (int g : cell.gates) {
                        const Gate &gate = d.gates[g];
                        for (int k = 0; k < gate.count; k++)
                            if (d.gate_pins[gate.first + k] == pin) f.injections.push_back({g, k});
                    }
                    if (f.injections.empty()) f.kind = SiteKind::Unobserved;
                }
                all.push_back(f);
            }
        }
    }
    for (size_t pi = 0; pi < d.ports.size(); pi++) {
        const Port &p = d.ports[pi];
        for (int v = 0; v < 2; v++) {
            Fault f;
            f.port = (int)pi;
            f.stuck = v;
            f.net = p.net;
            f.group = GroupOther;
            if (p.input) f.kind = p.role == PortRole::Clock ? SiteKind::Clock : SiteKind::Stem;
            else f.kind = SiteKind::OutputPort;
            all.push_back(f);
        }
    }
}

std::string FaultList::site(const Design &d, int f) const {
    const Fault &x = all[f];
    if (x.port >= 0) return d.ports[x.port].name;
    return d.pin_name(x.pin);
}

// ============================================================================
// Collapsing
// ============================================================================

void FaultList::collapse(const Design &d) {
    std::vector<int> parent(all.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int x) {
        while (parent[x] != x) {
            parent[x] = parent[parent[x]];
            x = parent[x];
        }
        return x;
    };
    auto unite = [&](int a, int b) {
        if (all[a].group != all[b].group) return;
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    };

    // fault index of a pin or port
    std::vector<int> pin_fault(d.pins.size(), -1), port_fault(d.ports.size(), -1);
    for (size_t i = 0; i < all.size(); i += 2) {
        if (all[i].pin >= 0) pin_fault[all[i].pin] = (int)i;
        else port_fault[all[i].port] = (int)i;
    }

    // fanout-free nets: driver and single load
    for (const Net &n : d.nets) {
        int driver = -1;
        if (n.driver_pin >= 0) driver = pin_fault[n.driver_pin];
        else if (n.source == NetSource::Input) driver = port_fault[n.input_port];
        if (driver < 0) continue;
        if (n.loads.size() + n.output_ports.size() != 1) continue;
        int load = n.loads.size() == 1 ? pin_fault[n.loads[0]] : port_fault[n.output_ports[0]];
        if (load < 0) continue;
        unite(driver, load);
        unite(driver + 1, load + 1);
    }

    // inputs at a value that fixes the output
    for (const Cell &cell : d.cells) {
        if (cell.role != CellRole::Comb) continue;
        const LibCell &lc = d.lib->cells[cell.lib];
        if (lc.outputs.size() != 1) continue;
        const Func &f = d.funcs->funcs[lc.pins[lc.outputs[0]].func];
        int out = pin_fault[cell.first_pin + lc.outputs[0]];
        for (size_t k = 0; k < lc.inputs.size(); k++) {
            int in = pin_fault[cell.first_pin + lc.inputs[k]];
            for (int v = 0; v < 2; v++) {
                int w = f.cofactor_constant((int)k, v);
                if (w >= 0) unite(in + v, out + w);
            }
        }
    }

    reps.clear();
    for (size_t i = 0; i < all.size(); i++) {
        all[i].rep = find((int)i);
        all[i].members = 0;
    }
    for (size_t i = 0; i < all.size(); i++) {
        all[all[i].rep].members++;
        if (all[i].rep == (int)i) reps.push_back((int)i);
    }
}

// ============================================================================
// Groups
// ============================================================================

void assign_groups(Design &d, std::vector<std::string> &notes) {
    // tie nets
    std::vector<char> tie_net(d.nets.size(), 0);
    for (size_t i = 0; i < d.nets.size(); i++) {
        const Net &n = d.nets[i];
        if (n.source == NetSource::Const0 || n.source == NetSource::Const1) tie_net[i] = 1;
        else if (n.driver_pin >= 0 && d.cells[d.pins[n.driver_pin].cell].role == CellRole::Tie) tie_net[i] = 1;
    }

    // unused spares: every input still on a tie net; the spare flops keep only their tied data pin
    int spare_cells = 0, wired = 0, spare_flops = 0;
    std::vector<int> spare_pins;
    for (Cell &c : d.cells) {
        c.group = GroupOther;
        if (c.role == CellRole::Tie) {
            c.group = GroupSpare;
            continue;
        }
        if (c.name.find("spare_") == std::string::npos) continue;
        const LibCell &lc = d.lib->cells[c.lib];
        if (c.role == CellRole::Flop) {
            spare_flops++;
            if (lc.data_pin >= 0 && tie_net[d.pins[c.first_pin + lc.data_pin].net])
                spare_pins.push_back(c.first_pin + lc.data_pin);
            continue;
        }
        bool tied = !lc.inputs.empty();
        for (int k : lc.inputs)
            if (!tie_net[d.pins[c.first_pin + k].net]) tied = false;
        if (tied) {
            c.group = GroupSpare;
            spare_cells++;
        } else {
            wired++;
        }
    }
    notes.push_back("spare cells: " + std::to_string(spare_cells) + " unused, " + std::to_string(wired) +
                    " wired in, " + std::to_string(spare_flops) + " spare flops with the design but their tied data pin");

    // the controller's flops
    for (const Flop &f : d.flops)
        if (!f.scan && d.cells[f.cell].group != GroupSpare) d.cells[f.cell].group = GroupOutOfChain;

    auto is_buffer = [&](const Cell &c) {
        if (c.role != CellRole::Comb) return -1;
        const LibCell &lc = d.lib->cells[c.lib];
        if (lc.inputs.size() != 1 || lc.outputs.size() != 1) return -1;
        return d.funcs->funcs[lc.pins[lc.outputs[0]].func].single_input_polarity(0);
    };
    auto is_and2 = [&](const Cell &c) {
        if (c.role != CellRole::Comb) return false;
        const LibCell &lc = d.lib->cells[c.lib];
        if (lc.inputs.size() != 2 || lc.outputs.size() != 1) return false;
        const Func &f = d.funcs->funcs[lc.pins[lc.outputs[0]].func];
        return !f.value(0) && !f.value(1) && !f.value(2) && f.value(3);
    };

    // buffer trees from the controller's flops, and the clamp pins they reach
    int best_flop = -1;
    std::vector<int> best_pins;
    for (size_t fi = 0; fi < d.flops.size(); fi++) {
        const Flop &f = d.flops[fi];
        if (f.scan) continue;
        const Cell &fc = d.cells[f.cell];
        std::vector<int> tree, enable_pins, stack;
        for (int o : d.lib->cells[fc.lib].outputs) stack.push_back(d.pins[fc.first_pin + o].net);
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            for (int p : d.nets[n].loads) {
                int ci = d.pins[p].cell;
                const Cell &c = d.cells[ci];
                if (c.group == GroupSpare) continue;
                if (is_buffer(c) >= 0) {
                    tree.push_back(ci);
                    stack.push_back(d.pins[c.first_pin + d.lib->cells[c.lib].outputs[0]].net);
                } else if (is_and2(c)) {
                    enable_pins.push_back(p);
                }
            }
        }
        for (int ci : tree) d.cells[ci].group = GroupOutOfChain;
        if (enable_pins.size() > best_pins.size()) {
            best_flop = (int)fi;
            best_pins = enable_pins;
        }
    }
    if (best_flop < 0 || best_pins.size() < 4) {
        best_pins.clear();
        notes.push_back("no clamp gates found from the non-scan flops");
    } else {
        for (int p : best_pins) d.cells[d.pins[p].cell].clamp = true;
        notes.push_back("isolation output: " + d.cells[d.flops[best_flop].cell].name + " drives the enable of " +
                        std::to_string(best_pins.size()) + " clamp AND gates");
    }

    // logic whose every load is in the controller (its next-state logic)
    for (auto it = d.order.rbegin(); it != d.order.rend(); ++it) {
        const Gate &g = d.gates[*it];
        if (g.kind != GateKind::Cell) continue;
        Cell &c = d.cells[g.cell];
        if (c.group != GroupOther) continue;
        const LibCell &lc = d.lib->cells[c.lib];
        bool exclusive = true, any = false;
        for (int o : lc.outputs) {
            const Net &n = d.nets[d.pins[c.first_pin + o].net];
            if (!n.output_ports.empty()) exclusive = false;
            for (int p : n.loads) {
                any = true;
                if (d.cells[d.pins[p].cell].group != GroupOutOfChain) exclusive = false;
            }
        }
        if (exclusive && any) c.group = GroupOutOfChain;
    }

    d.pin_group.assign(d.pins.size(), GroupOther);
    for (size_t i = 0; i < d.pins.size(); i++) d.pin_group[i] = d.cells[d.pins[i].cell].group;
    for (int p : spare_pins) d.pin_group[p] = GroupSpare;
    for (int p : best_pins) d.pin_group[p] = GroupOutOfChain;
}
