// ----------------------------------------------------------------------------
// flow.h  ATPG run: options, steps and results
// ----------------------------------------------------------------------------

#pragma once

#include "design.h"
#include "faults.h"
#include "liberty.h"
#include "podem.h"
#include "search.h"
#include "sim.h"

#include <cstdio>
#include <string>
#include <vector>

struct Options {
    std::string netlist, chains, out_dir, prefix = "yaqui_bpe_stuck", top = "yaqui_bpe";
    std::vector<std::string> libs, test_modes;
    std::vector<std::string> clocks;
    std::string scan_enable = "scan_en";
    std::vector<std::pair<std::string, int>> holds, setup_values;
    int threads = 6;
    uint64_t seed = 1;
    int backtrack_limit = 256;
    int retry_limit = 2048;
    int random_patterns = 16384;
    int random_block = 512;
    int random_min = 64;
    int chunk = 100000;
    int merge_tries = 512;
    bool topup = true;
    bool compact = true;
    int capture_cycles = 3;
    int chain_random_loads = 2;
    int shift_split = 8;
    int retry_restarts = 4;
    bool frontier_observability = false;
    int power_up_reset = 32;
    int power_up_settle = 16;
    int power_up_timeout = 400;
    std::string power_up_request = "pwr_req", power_up_ack = "pwr_ack";
    bool test_mode_entry = false;
    bool search = true;
    long search_conflicts = 20000;
};

struct TestPattern {
    int capture = -1;                  // clock domain, -1 for a chain test
    std::vector<uint8_t> state;        // per flop, scan flops only
    std::vector<uint8_t> inputs;       // per port, free inputs only
    int kind = 0;                      // 0 chain test, 1 random, 2 top-up, 3 complete search
};

struct NonScanResult {
    std::string name;
    int flop = -1;
    int value = -1;                    // value listed, -1 none
    bool proven = false;
    std::string reason;
};

class Atpg {
  public:
    Options opt;
    Library lib;
    FuncTable funcs;
    VModule module;
    Design d;
    FaultList faults;
    std::vector<int> observe;
    std::vector<TestPattern> patterns;
    std::vector<NonScanResult> nonscan;
    std::vector<std::string> notes;
    std::string sha;
    FILE *log = nullptr;

    // statistics
    int random_tried = 0;
    int chain_faults_di = 0, shift_sim_faults = 0, shift_sim_detected = 0;
    int podem_stats[4] = {0, 0, 0, 0};   // runs, tests, untestable, aborted
    int retry_stats[4] = {0, 0, 0, 0};
    int cube_misses = 0;
    int search_misses = 0;
    int power_up_wake = 0, power_up_cycles = 0;
    std::vector<int> podem_aborted;               // AB after the retry, in list order
    std::vector<SearchOutcome> search_outcome;    // by fault
    long search_conflicts = 0;
    double search_seconds = 0;
    int patterns_dropped = 0;
    long cube_bits = 0;

    bool run(std::string &error);
    void say(const char *fmt, ...);

  private:
    bool read_inputs(std::string &error);
    bool trace(std::string &error);
    bool prove_test_mode(std::string &error);
    bool simulate_power_up(std::string &error);
    void classify_structure();
    bool chain_test(std::string &error);
    void random_phase();
    void topup_phase();
    void compact_and_grade();
    void settle_untestable();
    bool write_outputs(std::string &error);

    ModeSetup setups[MODE_COUNT];
    std::vector<int> scan_flops, free_ports;
    std::vector<int> claimed_values;
    std::vector<Word> shift_values;
    std::vector<std::string> claim_reasons;

    void good_word(const std::vector<const TestPattern *> &pats, int scan_enable, std::vector<Word> &values,
                   CaptureWord &cw);
    void fault_simulate(const std::vector<const TestPattern *> &pats, std::vector<int> &targets,
                        std::vector<uint64_t> &masks, int scan_enable = 0);
};
