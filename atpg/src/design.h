// ----------------------------------------------------------------------------
// design.h  Gate model of the full-scan netlist
// ----------------------------------------------------------------------------

#pragma once

#include "liberty.h"
#include "verilog.h"

#include <string>
#include <vector>

enum class NetSource { None, Input, Gate, Const0, Const1, Unknown, State };

struct Net {
    std::string name;
    NetSource source = NetSource::None;
    int gate = -1;                 // driving gate
    int driver_pin = -1;           // driving cell pin
    int input_port = -1;
    int flop = -1;                 // state net of this flop
    std::vector<int> fanout;       // gates reading the net
    std::vector<int> loads;        // cell pins reading the net
    std::vector<int> output_ports;
    int level = 0;
};

enum class GateKind { Cell, FlopOut, Next, Enable, EnableAnd };

struct Gate {
    GateKind kind = GateKind::Cell;
    int func = -1;
    int out = -1;
    int cell = -1;
    int first = 0;                 // into Design::gate_nets / gate_pins
    int count = 0;
    int level = 0;
};

enum class CellRole { Comb, Tie, Flop, ClockGate, Macro };

struct CellPin {
    int cell = -1;
    int lib_pin = -1;
    int net = -1;
    bool output = false;
};

struct Cell {
    std::string name;
    int lib = -1;
    CellRole role = CellRole::Comb;
    int first_pin = 0;
    int pin_count = 0;
    std::vector<int> gates;
    int flop = -1;
    int clock_gate = -1;
    int group = 0;                 // base group, see Group
    bool clamp = false;
};

enum Group { GroupOther = 0, GroupSpare = 1, GroupOutOfChain = 2, GroupShadow = 3 };

struct Flop {
    int cell = -1;
    bool scan = false;             // on a traced chain
    int state = -1;                // state net (s)
    int next = -1;                 // next-state net (observation point of scan flops)
    int next_gate = -1;
    int domain = -1;               // clock port index in Design::clocks
    bool clock_inverted = false;
    std::vector<int> gates_on_path;   // clock gates between the root and the flop
    int enable = -1;               // net that enables the capture, -1 when ungated
    int chain = -1, position = -1;
    int held_value = -1;           // non-scan: 0/1 state when proven, -1 unknown
};

struct ClockGateInfo {
    int cell = -1;
    int enable = -1;               // latched-enable net
    int enable_gate = -1;
    int domain = -1;
};

enum class PortRole { Clock, ScanEnable, ScanIn, ScanOut, Hold, Free, Output };

struct Port {
    std::string name;
    bool input = true;
    int net = -1;
    PortRole role = PortRole::Free;
    int hold_value = 0;
    int chain = -1;
};

struct Chain {
    int index = 0;
    int domain = -1;
    std::vector<int> flops;        // position 0 nearest scan_in
    std::vector<int> in_parity;    // scan_in port value xor this = state of the flop
    int parity = 0;                // scan_in to scan_out
    std::vector<int> path_pins;    // SI, QN and buffer pins on the chain
    std::vector<int> path_nets;
    int scan_in_port = -1, scan_out_port = -1;
};

struct Design {
    Library *lib = nullptr;
    FuncTable *funcs = nullptr;
    std::string top;

    std::vector<Net> nets;
    std::vector<Gate> gates;
    std::vector<int> gate_nets;    // gate inputs
    std::vector<int> gate_pins;    // cell pin of each gate input, or -1
    std::vector<int> order;        // gates in evaluation order
    int max_level = 0;

    std::vector<Cell> cells;
    std::vector<CellPin> pins;
    std::vector<Flop> flops;
    std::vector<ClockGateInfo> clock_gates;
    std::vector<Port> ports;
    std::vector<Chain> chains;
    std::vector<std::string> clocks;           // clock port names, domain index order
    std::vector<int> clock_ports;
    int scan_enable_port = -1;
    std::vector<int> scan_enable_pins;         // every pin reached by the scan_en tree
    std::vector<int> scan_enable_nets;
    std::vector<char> clock_net;               // net carries a clock
    std::vector<int> clock_net_domain;
    std::vector<int> clock_nets;
    std::vector<std::string> notes;            // findings for the report
    std::vector<int> pin_group;                // group of each cell pin's faults
    int physical_only = 0;

    // Build from a parsed module; clock and hold names come from the options
    bool build(const VModule &m, const std::vector<std::string> &clock_names, const std::string &scan_enable,
               const std::vector<std::pair<std::string, int>> &holds, std::string &error);
    // shift_values: the frame in shift mode, which decides the cells a chain passes
    bool trace_chains(const std::vector<Word> &shift_values, std::string &error);
    bool check_chain_report(const std::string &path, std::string &error);

    int net_index(const std::string &n) const;
    const LibCell &lib_cell(int cell) const { return lib->cells[cells[cell].lib]; }
    std::string pin_name(int pin) const;
    const Func &func(int gate) const { return funcs->funcs[gates[gate].func]; }

  private:
    std::vector<std::pair<std::string, int>> net_lookup;
};
