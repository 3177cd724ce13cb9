// ----------------------------------------------------------------------------
// liberty.h  Cell library read from Liberty
// ----------------------------------------------------------------------------

#pragma once

#include "logic.h"

#include <map>
#include <string>
#include <vector>

enum class CellKind { Comb, Flop, ClockGate, Macro, Fill, Unsupported };

struct LibPin {
    std::string name;
    bool output = false;
    int func = -1;                 // combinational output: function of the cell inputs
    int state_polarity = 0;        // flop output: 0 follows the state, 1 its complement
};

struct LibCell {
    std::string name;
    CellKind kind = CellKind::Comb;
    std::string problem;           // why an unsupported cell cannot be modelled
    std::vector<LibPin> pins;      // signal pins, buses bit-blasted, Liberty order
    std::vector<int> inputs;       // pin indices
    std::vector<int> outputs;
    bool tie = false;
    int tie_value = 0;

    // flop: state s is the first variable of the ff group
    int clock_pin = -1;
    bool clock_falling = false;
    std::vector<int> data_inputs;  // inputs other than the clock, in order
    int next_func = -1;            // next s as a function of data_inputs
    int scan_enable_pin = -1;      // pins named SE and SI whose roles the function confirms
    int scan_in_pin = -1;
    int data_pin = -1;

    // clock gate: GCLK = CLK & latch(enable function of gate_inputs)
    std::vector<int> gate_inputs;
    int enable_func = -1;
    int gate_out_pin = -1;
    int gate_test_pin = -1;

    int pin_index(const std::string &n) const {
        for (size_t i = 0; i < pins.size(); i++)
            if (pins[i].name == n) return (int)i;
        return -1;
    }
};

struct Library {
    FuncTable *funcs = nullptr;
    std::vector<LibCell> cells;
    std::map<std::string, int> by_name;
    std::vector<std::string> warnings;

    // Returns false with a message on a file that cannot be read or parsed
    bool read_files(const std::vector<std::string> &paths, int threads, std::string &error);
    const LibCell *find(const std::string &n) const {
        auto it = by_name.find(n);
        return it == by_name.end() ? nullptr : &cells[it->second];
    }
};
