// ----------------------------------------------------------------------------
// sat.cpp  Small CDCL solver for the complete fault search
// ----------------------------------------------------------------------------

#include "sat.h"

#include <algorithm>

namespace {

// Luby sequence 1 1 2 1 1 2 4 ...
double luby(int i) {
    int size = 1, seq = 0;
    while (size < i + 1) {
        seq++;
        size = 2 * size + 1;
    }
    while (size - 1 != i) {
        size = (size - 1) >> 1;
        seq--;
        i = i % size;
    }
    double r = 1.0;
    for (int k = 0; k < seq; k++) r *= 2.0;
    return r;
}

} // namespace

// ============================================================================
// Variables and clauses
// ============================================================================

int Solver::new_var() {
    int v = (int)level.size();
    level.push_back(0);
    reason.push_back(-1);
    phase.push_back(0);
    seen.push_back(0);
    activity.push_back(0.0);
    heap_index.push_back(-1);
    assigned.push_back(Undef);
    assigned.push_back(Undef);
    watches.emplace_back();
    watches.emplace_back();
    heap_insert(v);
    return v;
}

void Solver::assign(int lit, int from) {
    int v = variable(lit);
    assigned[lit] = True;
    assigned[negate(lit)] = False;
    level[v] = decision_level();
    reason[v] = from;
    trail.push_back(lit);
}

int Solver::attach(const std::vector<int> &lits) {
    int c = (int)memory.size();
    memory.push_back((int)lits.size());
    memory.insert(memory.end(), lits.begin(), lits.end());
    watches[negate(lits[0])].push_back({c, lits[1]});
    watches[negate(lits[1])].push_back({c, lits[0]});
    return c;
}

bool Solver::add_clause(const int *lits, int count) {
    if (!ok) return false;
    std::vector<int> c(lits, lits + count);
    std::sort(c.begin(), c.end());
    std::vector<int> kept;
    for (size_t i = 0; i < c.size(); i++) {
        if (i > 0 && c[i] == c[i - 1]) continue;
        if (i > 0 && c[i] == negate(c[i - 1])) return true;
        if (value(c[i]) == True) return true;
        if (value(c[i]) == False) continue;
        kept.push_back(c[i]);
    }
    if (kept.empty()) return ok = false;
    if (kept.size() == 1) {
        assign(kept[0], -1);
        return true;
    }
    attach(kept);
    return true;
}

// ============================================================================
// Decision heap
// ============================================================================

void Solver::heap_up(int i) {
    int v = heap[i];
    while (i > 0) {
        int parent = (i - 1) >> 1;
        if (!before(v, heap[parent])) break;
        heap[i] = heap[parent];
        heap_index[heap[i]] = i;
        i = parent;
    }
    heap[i] = v;
    heap_index[v] = i;
}

void Solver::heap_down(int i) {
    int v = heap[i];
    int n = (int)heap.size();
    for (;;) {
        int child = 2 * i + 1;
        if (child >= n) break;
        if (child + 1 < n && before(heap[child + 1], heap[child])) child++;
        if (!before(heap[child], v)) break;
        heap[i] = heap[child];
        heap_index[heap[i]] = i;
        i = child;
    }
    heap[i] = v;
    heap_index[v] = i;
}

void Solver::heap_insert(int v) {
    if (heap_index[v] >= 0) return;
    heap.push_back(v);
    heap_up((int)heap.size() - 1);
}

int Solver::heap_pop() {
    int v = heap[0];
    heap_index[v] = -1;
    int last = heap.back();
    heap.pop_back();
    if (!heap.empty()) {
        heap[0] = last;
        heap_index[last] = 0;
        heap_down(0);
    }
    return v;
}

void Solver::bump(int v) {
    activity[v] += increment;
    if (activity[v] > 1e100) {
        for (double &a : activity) a *= 1e-100;
        increment *= 1e-100;
    }
    if (heap_index[v] >= 0) heap_up(heap_index[v]);
}

// ============================================================================
// Propagation and conflict analysis
// ============================================================================

int Solver::propagate() {
    while (head < trail.size()) {
        int p = trail[head++];
        int falsified = negate(p);
        std::vector<Watcher> &ws = watches[p];
        size_t i = 0, j = 0;
        while (i < ws.size()) {
            Watcher w = ws[i++];
            if (value(w.blocker) == True) {
                ws[j++] = w;
                continue;
            }
            int *c = &memory[w.clause + 1];
            int size = memory[w.clause];
            if (c[0] == falsified) std::swap(c[0], c[1]);
            int first = c[0];
            if (first != w.blocker && value(first) == True) {
                ws[j++] = {w.clause, first};
                continue;
            }
            bool moved = false;
            for (int k = 2; k < size; k++)
                if (value(c[k]) != False) {
                    c[1] = c[k];
                    c[k] = falsified;
                    watches[negate(c[1])].push_back({w.clause, first});
                    moved = true;
                    break;
                }
            if (moved) continue;
            ws[j++] = {w.clause, first};
            if (value(first) == False) {
                while (i < ws.size()) ws[j++] = ws[i++];
                ws.resize(j);
                head = trail.size();
                return w.clause;
            }
            propagations++;
            assign(first, w.clause);
        }
        ws.resize(j);
    }
    return -1;
}

void Solver::analyze(int conflict, std::vector<int> &learnt, int &back_level) {
    learnt.assign(1, 0);
    int pending = 0, lit = -1;
    int index = (int)trail.size() - 1;
    std::vector<int> marked;
    do {
        int size = memory[conflict];
        const int *c = &memory[conflict + 1];
        for (int k = lit < 0 ? 0 : 1; k < size; k++) {
            int q = c[k];
            int v = variable(q);
            if (seen[v] || level[v] == 0) continue;
            seen[v] = 1;
            marked.push_back(v);
            bump(v);
            if (level[v] >= decision_level()) pending++;
            else learnt.push_back(q);
        }
        while (!seen[variable(trail[index])]) index--;
        lit = trail[index--];
        conflict = reason[variable(lit)];
        seen[variable(lit)] = 0;
        pending--;
    } while (pending > 0);
    learnt[0] = negate(lit);

    // drop literals implied by the others
    size_t kept = 1;
    for (size_t i = 1; i < learnt.size(); i++) {
        int r = reason[variable(learnt[i])];
        bool redundant = r >= 0;
        if (redundant) {
            int size = memory[r];
            for (int k = 1; k < size && redundant; k++) {
                int v = variable(memory[r + 1 + k]);
                if (!seen[v] && level[v] > 0) redundant = false;
            }
        }
        if (!redundant) learnt[kept++] = learnt[i];
    }
    learnt.resize(kept);
    for (int v : marked) seen[v] = 0;

    back_level = 0;
    if (learnt.size() > 1) {
        size_t best = 1;
        for (size_t i = 2; i < learnt.size(); i++)
            if (level[variable(learnt[i])] > level[variable(learnt[best])]) best = i;
        std::swap(learnt[1], learnt[best]);
        back_level = level[variable(learnt[1])];
    }
}

void Solver::cancel(int to_level) {
    if (decision_level() <= to_level) return;
    for (int i = (int)trail.size() - 1; i >= trail_limits[to_level]; i--) {
        int v = variable(trail[i]);
        phase[v] = (uint8_t)(trail[i] & 1);
        assigned[trail[i]] = Undef;
        assigned[negate(trail[i])] = Undef;
        reason[v] = -1;
        heap_insert(v);
    }
    trail.resize(trail_limits[to_level]);
    trail_limits.resize(to_level);
    head = trail.size();
}

// ============================================================================
// Search
// ============================================================================

Solver::Result Solver::solve(long conflict_limit) {
    if (!ok) return Unsat;
    if (propagate() >= 0) return ok = false, Unsat;
    long budget = conflicts + conflict_limit;
    int restarts = 0;
    long restart_at = conflicts + (long)(64 * luby(restarts));
    std::vector<int> learnt;
    for (;;) {
        int conflict = propagate();
        if (conflict >= 0) {
            conflicts++;
            if (decision_level() == 0) return ok = false, Unsat;
            int back_level;
            analyze(conflict, learnt, back_level);
            cancel(back_level);
            if (learnt.size() == 1) assign(learnt[0], -1);
            else assign(learnt[0], attach(learnt));
            increment /= 0.95;
            if (conflicts >= budget) {
                cancel(0);
                return Limit;
            }
            continue;
        }
        if (conflicts >= restart_at) {
            cancel(0);
            restarts++;
            restart_at = conflicts + (long)(64 * luby(restarts));
        }
        int next = -1;
        while (!heap.empty()) {
            int v = heap_pop();
            if (value(literal(v)) == Undef) {
                next = v;
                break;
            }
        }
        if (next < 0) {
            model.assign(level.size(), 0);
            for (size_t v = 0; v < level.size(); v++) model[v] = value(literal((int)v)) == True;
            cancel(0);
            return Sat;
        }
        decisions++;
        trail_limits.push_back((int)trail.size());
        assign(literal(next, phase[next] != 0), -1);
    }
}
