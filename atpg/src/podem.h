// ----------------------------------------------------------------------------
// podem.h  Deterministic test generation (PODEM)
// ----------------------------------------------------------------------------

#pragma once

#include "design.h"
#include "faults.h"

#include <vector>

// Test: the capture model. Transparent: macro outputs and unknown flops are
// controllable and macro inputs observed. Relaxed: transparent, and the held
// ports, scan enable and non-scan flops are free. Sequential: relaxed, and the
// non-scan flops observed. Tied: only the tie cells and held ports are fixed
// (controllability alone).
enum class Mode { Test = 0, Transparent = 1, Relaxed = 2, Sequential = 3, Tied = 4 };
constexpr int MODE_COUNT = 5;

struct ModeSetup {
    Mode mode = Mode::Test;
    std::vector<char> controllable;     // source nets PODEM may assign
    std::vector<int> observe;           // -1 none, -2 output, d domain, 2 macro or controller
    std::vector<int> cost0, cost1;      // controllability, INF when impossible
    std::vector<int> distance;          // gate levels to the nearest observation
    std::vector<int> observability;     // SCOAP-style cost to observe a net
    std::vector<uint8_t> one, zero;     // baseline values, bit 0 good and bit 1 faulty
    void build(const Design &d, Mode m, const std::vector<int> &capture_observe);
};

constexpr int COST_INF = 1 << 28;

struct PodemResult {
    enum Status { Found, Untestable, Aborted } status = Untestable;
    std::vector<std::pair<int, int>> cube;   // source net, value
    int domains = 0;                         // bit d: seen at domain d, bit 2: at a primary output
    int backtracks = 0;
};

class Podem {
  public:
    Podem(const Design &d, const ModeSetup &m);
    PodemResult run(const Fault &f, int limit);

    // Frontier by observability cost instead of distance; a nonzero seed perturbs the
    // decision order, for restarts
    bool by_observability = false;
    void reorder(uint64_t seed) { jitter = seed ? seed * 0x9e3779b97f4a7c15ull | 1 : 0; }

    // Source values that later runs keep, for merging tests into one pattern
    void preset(int net, int value);
    void clear_presets();

  private:
    struct TrailEntry {
        int net;
        uint8_t one, zero;
    };
    struct Decision {
        int net;
        int value;
        bool flipped;
        size_t mark;
    };

    const Design &d;
    const ModeSetup &m;
    std::vector<uint8_t> one, zero;
    std::vector<TrailEntry> trail;
    std::vector<std::vector<int>> buckets;
    std::vector<uint32_t> gate_mark, net_mark;
    uint32_t stamp = 0;
    const Fault *fault = nullptr;
    Fault no_fault;
    uint64_t jitter = 0;

    int noise(int cost) {
        if (!jitter || cost >= COST_INF) return cost;
        jitter ^= jitter << 13;
        jitter ^= jitter >> 7;
        jitter ^= jitter << 17;
        return cost + (int)(jitter % (uint64_t)(cost + 2));
    }

    bool known_good(int n) const { return ((one[n] | zero[n]) & 1) != 0; }
    int good(int n) const { return (one[n] & 1) ? 1 : (zero[n] & 1) ? 0 : -1; }
    bool has_diff(int n) const { return ((one[n] & 1) && (zero[n] & 2)) || ((zero[n] & 1) && (one[n] & 2)); }
    bool fully_known(int n) const { return ((one[n] | zero[n]) & 3) == 3; }

    void set(int n, uint8_t o, uint8_t z);
    Word gate_value(int g);
    void imply_from_net(int n);
    void imply_gates(const std::vector<int> &gs);
    void propagate(int low, int high);
    void undo(size_t mark);
    void assign(int net, int value);
    bool activation(int &net, int &value);
    void frontier(std::vector<int> &gates, bool &observed, int &domains);
    bool x_path(const std::vector<int> &gates);
    bool backtrace(int net, int value, int &source, int &source_value);
    bool any_source(int net, int &source);
    bool propagation_objective(int g, int &net, int &value);
};
