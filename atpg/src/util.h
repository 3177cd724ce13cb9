// ----------------------------------------------------------------------------
// util.h  Hash, random numbers and hex text
// ----------------------------------------------------------------------------

#pragma once

#include <cstdint>
#include <string>
#include <vector>

std::string sha256_file(const std::string &path);

// splitmix64, one stream per (seed, key)
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed, uint64_t key = 0) : state(seed * 0x9e3779b97f4a7c15ull ^ (key + 0x632be59bd9b4e019ull)) {}
    uint64_t next() {
        uint64_t z = (state += 0x9e3779b97f4a7c15ull);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
        return z ^ (z >> 31);
    }
};

// Bit t of the number is bits[t]; ceil(n/4) lower-case digits, high first
std::string hex_of_bits(const std::vector<uint8_t> &bits);
