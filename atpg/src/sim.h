// ----------------------------------------------------------------------------
// sim.h  Good-machine, fault and shift simulation
// ----------------------------------------------------------------------------

#pragma once

#include "design.h"
#include "faults.h"

#include <cstdint>
#include <vector>

// Observation of a net in capture: -1 none, -2 primary output, d >= 0 the
// next state of a scan flop of clock domain d
std::vector<int> observation_map(const Design &d);

void evaluate(const Design &d, std::vector<Word> &values);

struct FaultScratch {
    std::vector<Word> faulty;
    std::vector<uint32_t> net_mark, gate_mark;
    uint32_t mark = 0;
    std::vector<std::vector<int>> buckets;
    void init(const Design &d);
};

struct CaptureWord {
    const std::vector<Word> *good = nullptr;
    uint64_t domain_mask[2] = {0, 0};   // patterns capturing on each clock
    uint64_t valid = 0;
    bool constant_check = false;        // observe a known faulty value where the good one is unknown
};

// Patterns (bits) of the word that detect the fault
uint64_t detect(const Design &d, const std::vector<int> &observe, const Fault &f, const CaptureWord &w,
                FaultScratch &s);

// ----------------------------------------------------------------------------
// Shift-mode simulation of the chain test
// ----------------------------------------------------------------------------

struct ShiftStimulus {
    int cycles = 0;
    std::vector<std::vector<uint8_t>> scan_in;   // per chain index in Design::chains, per cycle; 2 is X
    std::vector<Word> port_value;                // per port, scan_in ports excepted
    std::vector<std::vector<std::pair<int, int>>> windows;   // per chain: first and last compared cycles
    int restart = 0;                             // first simulated cycle of the faulty machines
};

struct ShiftFault {
    std::vector<Injection> injections;
    int stem = -1;
    int stuck = 0;
    std::vector<std::pair<int, int>> start;   // scan flops given a known start value instead of X
};

// True for each fault whose faulty machine unloads a known different value
std::vector<char> shift_detect(const Design &d, const ShiftStimulus &stim, const std::vector<ShiftFault> &faults,
                               int threads, std::string &error);
