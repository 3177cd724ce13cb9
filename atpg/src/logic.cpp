// ----------------------------------------------------------------------------
// logic.cpp  Expression parser, truth tables and prime implicants
// ----------------------------------------------------------------------------

#include "logic.h"

#include <cctype>
#include <map>

// ============================================================================
// Expressions
// ============================================================================

bool Expr::eval(const std::vector<bool> &vars) const {
    switch (kind) {
    case Var: return vars[var];
    case Const: return value;
    case Not: return !args[0].eval(vars);
    case And:
        for (const Expr &a : args)
            if (!a.eval(vars)) return false;
        return true;
    case Or:
        for (const Expr &a : args)
            if (a.eval(vars)) return true;
        return false;
    case Xor: {
        bool v = false;
        for (const Expr &a : args) v ^= a.eval(vars);
        return v;
    }
    }
    return false;
}

namespace {

struct ExprParser {
    const std::string &s;
    const std::vector<std::string> &names;
    size_t pos = 0;
    std::string error;

    ExprParser(const std::string &text, const std::vector<std::string> &n) : s(text), names(n) {}

    void skip() {
        while (pos < s.size() && (isspace((unsigned char)s[pos]) || s[pos] == '"' || s[pos] == '\\')) pos++;
    }
    bool at_operand_start() {
        skip();
        if (pos >= s.size()) return false;
        char c = s[pos];
        return c == '(' || c == '!' || isalnum((unsigned char)c) || c == '_';
    }

    Expr primary() {
        skip();
        Expr e;
        if (pos >= s.size()) {
            error = "unexpected end";
            return e;
        }
        char c = s[pos];
        if (c == '!') {
            pos++;
            e.kind = Expr::Not;
            e.args.push_back(primary());
        } else if (c == '(') {
            pos++;
            e = orexpr();
            skip();
            if (pos >= s.size() || s[pos] != ')') error = "missing )";
            else pos++;
        } else if (isalnum((unsigned char)c) || c == '_') {
            size_t start = pos;
            while (pos < s.size() && (isalnum((unsigned char)s[pos]) || s[pos] == '_' || s[pos] == '[' || s[pos] == ']')) pos++;
            std::string word = s.substr(start, pos - start);
            if (word == "0" || word == "1") {
                e.kind = Expr::Const;
                e.value = word == "1";
            } else {
                int found = -1;
                for (size_t i = 0; i < names.size(); i++)
                    if (names[i] == word) found = (int)i;
                if (found < 0) error = "unknown variable " + word;
                e.kind = Expr::Var;
                e.var = found < 0 ? 0 : found;
            }
        } else {
            error = std::string("unexpected character ") + c;
            pos++;
        }
        skip();
        while (pos < s.size() && s[pos] == '\'') {
            pos++;
            Expr n;
            n.kind = Expr::Not;
            n.args.push_back(e);
            e = n;
            skip();
        }
        return e;
    }

    Expr xorexpr() {
        Expr e = primary();
        skip();
        while (pos < s.size() && s[pos] == '^') {
            pos++;
            Expr r = primary();
            if (e.kind != Expr::Xor) {
                Expr n;
                n.kind = Expr::Xor;
                n.args.push_back(e);
                e = n;
            }
            e.args.push_back(r);
            skip();
        }
        return e;
    }

    Expr andexpr() {
        Expr e = xorexpr();
        for (;;) {
            skip();
            bool explicit_op = pos < s.size() && (s[pos] == '*' || s[pos] == '&');
            if (explicit_op) pos++;
            else if (!at_operand_start()) break;
            Expr r = xorexpr();
            if (e.kind != Expr::And) {
                Expr n;
                n.kind = Expr::And;
                n.args.push_back(e);
                e = n;
            }
            e.args.push_back(r);
        }
        return e;
    }

    Expr orexpr() {
        Expr e = andexpr();
        skip();
        while (pos < s.size() && (s[pos] == '+' || s[pos] == '|')) {
            pos++;
            Expr r = andexpr();
            if (e.kind != Expr::Or) {
                Expr n;
                n.kind = Expr::Or;
                n.args.push_back(e);
                e = n;
            }
            e.args.push_back(r);
            skip();
        }
        return e;
    }
};

} // namespace

Expr parse_expression(const std::string &text, const std::vector<std::string> &names, std::string &error) {
    ExprParser p(text, names);
    Expr e = p.orexpr();
    p.skip();
    if (p.error.empty() && p.pos != text.size()) p.error = "trailing text";
    error = p.error;
    return e;
}

// ============================================================================
// Functions
// ============================================================================

Func func_from_expression(const Expr &e, int inputs, const std::string &text) {
    Func f;
    f.inputs = inputs;
    f.text = text;
    f.table.assign(((1u << inputs) + 63) / 64, 0);
    std::vector<bool> vars(inputs);
    for (uint32_t m = 0; m < f.minterms(); m++) {
        for (int i = 0; i < inputs; i++) vars[i] = (m >> i) & 1;
        f.set(m, e.eval(vars));
    }
    f.finish();
    return f;
}

namespace {

// Prime implicants by dynamic programming over all 3^n cubes (digit 2 = free)
std::vector<Term> primes_of(const Func &f, bool polarity) {
    int n = f.inputs;
    uint32_t count = 1;
    for (int i = 0; i < n; i++) count *= 3;
    std::vector<uint32_t> power(n + 1, 1);
    for (int i = 1; i <= n; i++) power[i] = power[i - 1] * 3;
    std::vector<uint8_t> implicant(count, 0);
    for (uint32_t c = 0; c < count; c++) {
        int free_digit = -1;
        uint32_t minterm = 0;
        uint32_t rest = c;
        for (int d = 0; d < n; d++) {
            uint32_t digit = rest % 3;
            rest /= 3;
            if (digit == 2) {
                if (free_digit < 0) free_digit = d;
            } else if (digit == 1) {
                minterm |= 1u << d;
            }
        }
        if (free_digit < 0) implicant[c] = f.value(minterm) == polarity;
        else implicant[c] = implicant[c - 2 * power[free_digit]] && implicant[c - power[free_digit]];
    }
    std::vector<Term> primes;
    for (uint32_t c = 0; c < count; c++) {
        if (!implicant[c]) continue;
        bool prime = true;
        Term t;
        uint32_t rest = c;
        for (int d = 0; d < n; d++) {
            uint32_t digit = rest % 3;
            rest /= 3;
            if (digit == 2) continue;
            uint32_t wider = c + (2 - digit) * power[d];
            if (implicant[wider]) prime = false;
            if (digit == 1) t.pos |= 1u << d;
            else t.neg |= 1u << d;
        }
        if (prime) primes.push_back(t);
    }
    return primes;
}

} // namespace

void Func::finish() {
    primes_one = primes_of(*this, true);
    primes_zero = primes_of(*this, false);
}

int Func::cofactor_constant(int input, int v) const {
    int seen = -1;
    for (uint32_t m = 0; m < minterms(); m++) {
        if ((int)((m >> input) & 1) != v) continue;
        int x = value(m);
        if (seen < 0) seen = x;
        else if (seen != x) return -1;
    }
    return seen;
}

bool Func::depends_on(int input) const {
    for (uint32_t m = 0; m < minterms(); m++)
        if (!((m >> input) & 1) && value(m) != value(m | (1u << input))) return true;
    return false;
}

int Func::single_input_polarity(int input) const {
    for (int i = 0; i < inputs; i++)
        if (i != input && depends_on(i)) return -1;
    int at0 = cofactor_constant(input, 0);
    int at1 = cofactor_constant(input, 1);
    if (at0 == 0 && at1 == 1) return 0;
    if (at0 == 1 && at1 == 0) return 1;
    return -1;
}

int FuncTable::add(Func f) {
    for (size_t i = 0; i < funcs.size(); i++)
        if (funcs[i].inputs == f.inputs && funcs[i].table == f.table) return (int)i;
    funcs.push_back(std::move(f));
    return (int)funcs.size() - 1;
}
