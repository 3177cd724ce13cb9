// ----------------------------------------------------------------------------
// verilog.h  Flat structural Verilog reader
// ----------------------------------------------------------------------------

#pragma once

#include <map>
#include <string>
#include <vector>

// Bit names: a scalar net is its name, a bus bit is name[i]. Constants are
// "1'b0" and "1'b1"; an unconnected bit is "".
struct VConnection {
    std::string pin;
    std::vector<std::string> bits;   // most significant first
};

struct VInstance {
    std::string type;
    std::string name;
    std::vector<VConnection> connections;
    int line = 0;
};

struct VPort {
    std::string name;
    int direction = 0;               // 1 input, 2 output, 3 inout
    bool vector = false;
    int msb = 0, lsb = 0;
};

struct VModule {
    std::string name;
    std::vector<std::string> port_order;
    std::map<std::string, VPort> ports;
    std::map<std::string, std::pair<int, int>> ranges;
    std::vector<VInstance> instances;
    std::vector<std::pair<std::string, std::string>> assigns;   // bit = bit

    std::vector<std::string> port_bits(const VPort &p) const;   // least significant first
};

bool read_verilog(const std::string &path, const std::string &top, VModule &module, std::string &error);
