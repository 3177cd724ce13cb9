// ----------------------------------------------------------------------------
// logic.h  Three-valued words and cell functions
// ----------------------------------------------------------------------------

#pragma once

#include <cstdint>
#include <string>
#include <vector>

// One bit per pattern (or per machine). A bit set in `one` means the value is
// surely 1, in `zero` surely 0; neither means unknown.
struct Word {
    uint64_t one = 0;
    uint64_t zero = 0;
};

inline bool operator==(const Word &a, const Word &b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Word &a, const Word &b) { return !(a == b); }

inline Word word_const(int value, uint64_t mask = ~0ull) {
    Word w;
    if (value) w.one = mask; else w.zero = mask;
    return w;
}

inline Word word_not(Word a) { return Word{a.zero, a.one}; }

// Bits where both words are known and differ
inline uint64_t word_diff(const Word &a, const Word &b) { return (a.one & b.zero) | (a.zero & b.one); }

// A cube: inputs in pos must be 1, inputs in neg must be 0
struct Term {
    uint32_t pos = 0;
    uint32_t neg = 0;
};

// A Boolean function of up to 12 inputs. Evaluation over the prime implicants
// of the function and of its complement is exact in three-valued logic.
struct Func {
    int inputs = 0;
    std::vector<uint64_t> table;    // bit m is f(m), input i is bit i of m
    std::vector<Term> primes_one;
    std::vector<Term> primes_zero;
    std::string text;

    bool value(uint32_t minterm) const { return (table[minterm >> 6] >> (minterm & 63)) & 1; }
    void set(uint32_t minterm, bool v) {
        if (v) table[minterm >> 6] |= 1ull << (minterm & 63);
        else table[minterm >> 6] &= ~(1ull << (minterm & 63));
    }
    uint32_t minterms() const { return 1u << inputs; }

    Word eval(const Word *in) const {
        Word out;
        for (const Term &t : primes_one) {
            uint64_t v = ~0ull;
            for (uint32_t m = t.pos; m; m &= m - 1) v &= in[__builtin_ctz(m)].one;
            for (uint32_t m = t.neg; m; m &= m - 1) v &= in[__builtin_ctz(m)].zero;
            out.one |= v;
        }
        for (const Term &t : primes_zero) {
            uint64_t v = ~0ull;
            for (uint32_t m = t.pos; m; m &= m - 1) v &= in[__builtin_ctz(m)].one;
            for (uint32_t m = t.neg; m; m &= m - 1) v &= in[__builtin_ctz(m)].zero;
            out.zero |= v;
        }
        return out;
    }

    // Constant value when input i is held at v, else -1
    int cofactor_constant(int input, int v) const;
    // Function of one input only: 0 buffer, 1 inverter, -1 otherwise
    int single_input_polarity(int input) const;
    bool depends_on(int input) const;
    void finish();
};

// Boolean expression over named variables (Liberty syntax)
struct Expr {
    enum Kind { Var, Const, Not, And, Or, Xor } kind = Const;
    int var = 0;
    bool value = false;
    std::vector<Expr> args;
    bool eval(const std::vector<bool> &vars) const;
};

Expr parse_expression(const std::string &text, const std::vector<std::string> &names, std::string &error);
Func func_from_expression(const Expr &e, int inputs, const std::string &text);

struct FuncTable {
    std::vector<Func> funcs;
    int add(Func f);
};
