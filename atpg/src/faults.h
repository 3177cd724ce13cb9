// ----------------------------------------------------------------------------
// faults.h  Stuck-at fault list, collapsing and classes
// ----------------------------------------------------------------------------

#pragma once

#include "design.h"

#include <string>
#include <vector>

enum FaultClass { DT, DI, UT_TIED, UT_UNUSED, UT_BLOCKED, UT_REDUNDANT, AU, AB, ND, CLASS_COUNT };

const char *class_name(int c);
const char *group_name(int g);
inline bool class_untestable(int c) { return c == UT_TIED || c == UT_UNUSED || c == UT_BLOCKED || c == UT_REDUNDANT; }

enum class SiteKind { Stem, Branch, OutputPort, Clock, Unobserved };

struct Injection {
    int gate;
    int input;
};

struct Fault {
    int pin = -1;                  // cell pin, or -1 for a port fault
    int port = -1;
    int stuck = 0;
    int rep = -1;                  // representative of its equivalence class
    int members = 1;
    int group = GroupOther;
    int cls = ND;
    int first_pattern = -1;
    std::string reason;
    bool scan_enable = false;      // on the scan_en tree: never UT, at worst AU
    bool held_other = false;       // a held port stuck at its other value: never UT

    SiteKind kind = SiteKind::Stem;
    int net = -1;                  // stem net, observed net, or the pin's net for a branch
    std::vector<Injection> injections;
};

struct FaultList {
    std::vector<Fault> all;        // every pin and port fault
    std::vector<int> reps;         // representatives in list order

    void build(const Design &d);
    void collapse(const Design &d);
    std::string site(const Design &d, int f) const;
};

void assign_groups(Design &d, std::vector<std::string> &notes);
