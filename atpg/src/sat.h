// ----------------------------------------------------------------------------
// sat.h  Small CDCL solver for the complete fault search
// ----------------------------------------------------------------------------

#pragma once

#include <cstddef>
#include <cstdint>
#include <initializer_list>
#include <vector>

// Literal 2v is variable v, 2v + 1 its complement
inline int literal(int var, bool negated = false) { return 2 * var + (negated ? 1 : 0); }
inline int negate(int lit) { return lit ^ 1; }
inline int variable(int lit) { return lit >> 1; }

class Solver {
  public:
    enum Result { Sat, Unsat, Limit };

    int new_var();
    int vars() const { return (int)level.size(); }

    // False once the clauses are known to be unsatisfiable
    bool add_clause(const int *lits, int count);
    bool add_clause(std::initializer_list<int> lits) { return add_clause(lits.begin(), (int)lits.size()); }

    // Search until a model, a proof or the conflict limit. Decisions take the
    // variables in index order until conflicts rank them, so a run repeats.
    Result solve(long conflict_limit);

    // Value of a literal in the model of the last Sat result
    bool model_value(int lit) const { return (model[variable(lit)] ^ (lit & 1)) != 0; }

    long conflicts = 0;
    long decisions = 0;
    long propagations = 0;

  private:
    enum : uint8_t { Undef = 0, True = 1, False = 2 };

    struct Watcher {
        int clause;
        int blocker;
    };

    bool ok = true;
    std::vector<int> memory;                    // clauses: size, then literals
    std::vector<std::vector<Watcher>> watches;  // by the complement of the watched literal
    std::vector<uint8_t> assigned;              // by literal
    std::vector<int> level, reason;
    std::vector<uint8_t> phase, seen;
    std::vector<int> trail, trail_limits;
    size_t head = 0;
    std::vector<uint8_t> model;

    // decision order
    std::vector<double> activity;
    double increment = 1.0;
    std::vector<int> heap, heap_index;

    uint8_t value(int lit) const { return assigned[lit]; }
    int decision_level() const { return (int)trail_limits.size(); }
    void assign(int lit, int from);
    int propagate();
    void analyze(int conflict, std::vector<int> &learnt, int &back_level);
    void cancel(int to_level);
    int attach(const std::vector<int> &lits);

    bool before(int a, int b) const {
        return activity[a] > activity[b] || (activity[a] == activity[b] && a < b);
    }
    void heap_up(int i);
    void heap_down(int i);
    void heap_insert(int v);
    int heap_pop();
    void bump(int v);
};
