// ----------------------------------------------------------------------------
// liberty.cpp  Liberty reader and cell function extraction
// ----------------------------------------------------------------------------

#include "liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstring>
#include <set>
#include <sstream>
#include <thread>

namespace {

// ============================================================================
// Syntax tree
// ============================================================================

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attrs;
    std::vector<Group> groups;

    const std::string *attr(const std::string &n) const {
        for (auto &a : attrs)
            if (a.first == n) return &a.second;
        return nullptr;
    }
};

const std::set<std::string> kept_groups = {"library", "cell", "pin", "bus", "bundle", "ff", "latch",
                                           "statetable", "type", "memory"};

bool read_whole_file(const std::string &path, std::string &data) {
    gzFile f = gzopen(path.c_str(), "rb");
    if (!f) return false;
    gzbuffer(f, 1 << 20);
    char buffer[1 << 16];
    int n;
    while ((n = gzread(f, buffer, sizeof buffer)) > 0) data.append(buffer, n);
    int err = 0;
    gzerror(f, &err);
    gzclose(f);
    return n == 0 && (err == Z_OK || err == Z_STREAM_END);
}

struct Parser {
    const std::string &s;
    size_t pos = 0;
    int line = 1;
    std::string error;

    explicit Parser(const std::string &text) : s(text) {}

    void skip_space() {
        while (pos < s.size()) {
            char c = s[pos];
            if (c == '\n') {
                line++;
                pos++;
            } else if (isspace((unsigned char)c)) {
                pos++;
            } else if (c == '\\' && pos + 1 < s.size() && (s[pos + 1] == '\n' || s[pos + 1] == '\r')) {
                pos++;
            } else if (c == '/' && pos + 1 < s.size() && s[pos + 1] == '*') {
                size_t end = s.find("*/", pos + 2);
                if (end == std::string::npos) end = s.size();
                for (size_t i = pos; i < end; i++)
                    if (s[i] == '\n') line++;
                pos = std::min(s.size(), end + 2);
            } else if (c == '/' && pos + 1 < s.size() && s[pos + 1] == '/') {
                while (pos < s.size() && s[pos] != '\n') pos++;
            } else {
                break;
            }
        }
    }

    // A word, a quoted string (quotes dropped) or one punctuation character
    bool token(std::string &out, bool &quoted) {
        skip_space();
        out.clear();
        quoted = false;
        if (pos >= s.size()) return false;
        char c = s[pos];
        if (strchr("(){}:;,", c)) {
            out = c;
            pos++;
            return true;
        }
        if (c == '"') {
            quoted = true;
            pos++;
            while (pos < s.size() && s[pos] != '"') {
                if (s[pos] == '\\' && pos + 1 < s.size() && (s[pos + 1] == '\n' || s[pos + 1] == '\r')) {
                    pos++;
                    continue;
                }
                if (s[pos] == '\n') line++;
                out += s[pos++];
            }
            pos++;
            return true;
        }
        while (pos < s.size() && !isspace((unsigned char)s[pos]) && !strchr("(){}:;,\"", s[pos])) out += s[pos++];
        return true;
    }

    char peek() {
        skip_space();
        return pos < s.size() ? s[pos] : 0;
    }

    bool fail(const std::string &m) {
        if (error.empty()) error = "line " + std::to_string(line) + ": " + m;
        return false;
    }

    // Statements until '}' or end of input
    bool statements(Group *into, bool top) {
        std::string word;
        bool quoted;
        for (;;) {
            char c = peek();
            if (c == 0) return top ? true : fail("unexpected end of file");
            if (c == '}') {
                if (top) return fail("unbalanced }");
                pos++;
                return true;
            }
            if (c == ';') {
                pos++;
                continue;
            }
            token(word, quoted);
            std::string name = word;
            std::vector<std::string> args;
            bool has_args = false;
            if (peek() == '(') {
                has_args = true;
                pos++;
                int depth = 1;
                std::string arg;
                while (depth > 0) {
                    if (!token(word, quoted)) return fail("unterminated argument list of " + name);
                    if (!quoted && word == "(") {
                        depth++;
                        arg += word;
                    } else if (!quoted && word == ")") {
                        depth--;
                        if (depth > 0) arg += word;
                    } else if (!quoted && word == "," && depth == 1) {
                        args.push_back(arg);
                        arg.clear();
                    } else {
                        if (!arg.empty() && depth == 1) arg += " ";
                        arg += word;
                    }
                }
                if (!arg.empty() || !args.empty()) args.push_back(arg);
            }
            c = peek();
            if (c == '{') {
                pos++;
                if (into && kept_groups.count(name)) {
                    into->groups.push_back(Group{name, args, {}, {}});
                    if (!statements(&into->groups.back(), false)) return false;
                } else {
                    if (!statements(nullptr, false)) return false;
                }
            } else if (c == ':' && !has_args) {
                pos++;
                if (!token(word, quoted)) return fail("missing value of " + name);
                std::string value = word;
                // unquoted values may run over several words up to ';', and end at a line end
                for (;;) {
                    size_t before = pos;
                    int before_line = line;
                    char next = peek();
                    if (quoted || next == ';' || next == '}' || next == 0) break;
                    if (s.find('\n', before) < pos) {
                        pos = before;
                        line = before_line;
                        break;
                    }
                    size_t save = pos;
                    std::string more;
                    bool q2;
                    token(more, q2);
                    if (more == ":" || more == "{" || more == "(") {
                        pos = save;
                        break;
                    }
                    value += " " + more;
                }
                if (peek() == ';') pos++;
                if (into) into->attrs.emplace_back(name, value);
            } else if (c == ';') {
                pos++;
                if (into && has_args) into->attrs.emplace_back(name, args.empty() ? "" : args[0]);
            } else if (has_args) {
                if (into) into->attrs.emplace_back(name, args.empty() ? "" : args[0]);
            } else {
                return fail("unexpected token after " + name);
            }
        }
    }
};

std::string trim(const std::string &t) {
    size_t a = 0, b = t.size();
    while (a < b && isspace((unsigned char)t[a])) a++;
    while (b > a && isspace((unsigned char)t[b - 1])) b--;
    return t.substr(a, b - a);
}

std::vector<std::string> split_words(const std::string &t) {
    std::vector<std::string> out;
    std::istringstream in(t);
    std::string w;
    while (in >> w) out.push_back(w);
    return out;
}

} // namespace

// ============================================================================
// Cells
// ============================================================================

namespace {

struct CellBuilder {
    FuncTable &funcs;
    std::map<std::string, std::pair<int, int>> bus_types;   // name -> from, to
    std::string error;

    explicit CellBuilder(FuncTable &f) : funcs(f) {}

    void collect_types(const Group &g) {
        for (const Group &t : g.groups) {
            if (t.type != "type" || t.args.empty()) continue;
            const std::string *from = t.attr("bit_from");
            const std::string *to = t.attr("bit_to");
            if (from && to) bus_types[trim(t.args[0])] = {std::stoi(*from), std::stoi(*to)};
        }
    }

    void add_pin(LibCell &cell, const std::string &name, const std::string &direction,
                 std::vector<std::pair<int, const Group *>> &order, const Group *g) {
        if (direction != "input" && direction != "output" && direction != "inout") return;
        LibPin p;
        p.name = name;
        p.output = direction != "input";
        cell.pins.push_back(p);
        order.emplace_back((int)cell.pins.size() - 1, g);
    }

    bool build(const Group &g, LibCell &cell) {
        cell.name = trim(g.args.empty() ? "" : g.args[0]);
        std::vector<std::pair<int, const Group *>> order;
        for (const Group &c : g.groups) {
            if (c.type == "pin") {
                const std::string *dir = c.attr("direction");
                for (const std::string &a : c.args) add_pin(cell, trim(a), dir ? *dir : "", order, &c);
            } else if (c.type == "bus") {
                const std::string *dir = c.attr("direction");
                const std::string *bt = c.attr("bus_type");
                std::string bus = trim(c.args.empty() ? "" : c.args[0]);
                if (!bt || !bus_types.count(*bt)) {
                    error = "cell " + cell.name + ": bus " + bus + " has no known bus_type";
                    return false;
                }
                auto range = bus_types[*bt];
                int step = range.first >= range.second ? -1 : 1;
                for (int i = range.first;; i += step) {
                    add_pin(cell, bus + "[" + std::to_string(i) + "]", dir ? *dir : "", order, &c);
                    if (i == range.second) break;
                }
            }
        }
        for (size_t i = 0; i < cell.pins.size(); i++)
            (cell.pins[i].output ? cell.outputs : cell.inputs).push_back((int)i);
        if (cell.pins.empty()) {
            cell.kind = CellKind::Fill;
            return true;
        }

        std::vector<std::string> input_names;
        for (int i : cell.inputs) input_names.push_back(cell.pins[i].name);

        const Group *ff = nullptr, *latch = nullptr, *table = nullptr;
        for (const Group &c : g.groups) {
            if (c.type == "ff") ff = &c;
            if (c.type == "latch") latch = &c;
            if (c.type == "statetable") table = &c;
        }
        bool gating = g.attr("clock_gating_integrated_cell") != nullptr;

        if (gating) return build_clock_gate(g, cell, table, order);
        if (ff) return build_flop(cell, *ff, order);
        if (latch) {
            error = "cell " + cell.name + ": latches are not supported";
            return false;
        }

        // combinational, tie or black box
        bool any_function = false;
        for (auto &o : order) {
            if (!cell.pins[o.first].output) continue;
            const std::string *fn = o.second->attr("function");
            if (!fn) continue;
            any_function = true;
            std::string err;
            Expr e = parse_expression(*fn, input_names, err);
            if (!err.empty()) {
                error = "cell " + cell.name + " pin " + cell.pins[o.first].name + ": " + err;
                return false;
            }
            if (input_names.size() > 12) {
                error = "cell " + cell.name + ": more than 12 inputs";
                return false;
            }
            cell.pins[o.first].func = funcs.add(func_from_expression(e, (int)input_names.size(), *fn));
        }
        if (!any_function) {
            cell.kind = CellKind::Macro;
            return true;
        }
        for (int o : cell.outputs)
            if (cell.pins[o].func < 0) {
                error = "cell " + cell.name + ": output " + cell.pins[o].name + " has no function";
                return false;
            }
        if (cell.inputs.empty() && cell.outputs.size() == 1) {
            const Func &f = funcs.funcs[cell.pins[cell.outputs[0]].func];
            cell.tie = true;
            cell.tie_value = f.value(0);
        }
        return true;
    }

    bool build_flop(LibCell &cell, const Group &ff, std::vector<std::pair<int, const Group *>> &order) {
        cell.kind = CellKind::Flop;
        if (ff.args.size() < 2) {
            error = "cell " + cell.name + ": ff group without two variables";
            return false;
        }
        std::string state = trim(ff.args[0]), state_n = trim(ff.args[1]);
        if (ff.attr("clear") || ff.attr("preset")) {
            error = "cell " + cell.name + ": flops with clear or preset are not supported";
            return false;
        }
        const std::string *clocked = ff.attr("clocked_on");
        const std::string *next = ff.attr("next_state");
        if (!clocked || !next) {
            error = "cell " + cell.name + ": ff group lacks clocked_on or next_state";
            return false;
        }
        std::string c = trim(*clocked);
        if (!c.empty() && c[0] == '!') {
            cell.clock_falling = true;
            c = trim(c.substr(1));
        }
        cell.clock_pin = cell.pin_index(c);
        if (cell.clock_pin < 0) {
            error = "cell " + cell.name + ": clock " + c + " is not a pin";
            return false;
        }
        std::vector<std::string> names;
        for (int i : cell.inputs)
            if (i != cell.clock_pin) {
                cell.data_inputs.push_back(i);
                names.push_back(cell.pins[i].name);
            }
        std::string err;
        Expr e = parse_expression(*next, names, err);
        if (!err.empty()) {
            error = "cell " + cell.name + " next_state: " + err;
            return false;
        }
        cell.next_func = funcs.add(func_from_expression(e, (int)names.size(), *next));
        for (auto &o : order) {
            if (!cell.pins[o.first].output) continue;
            const std::string *fn = o.second->attr("function");
            if (!fn) {
                error = "cell " + cell.name + ": output without function";
                return false;
            }
            Expr oe = parse_expression(*fn, {state, state_n}, err);
            if (!err.empty()) {
                error = "cell " + cell.name + " output: " + err;
                return false;
            }
            bool at0 = oe.eval({false, true}), at1 = oe.eval({true, false});
            if (at0 == at1) {
                error = "cell " + cell.name + ": output does not follow the state";
                return false;
            }
            cell.pins[o.first].state_polarity = at0 ? 1 : 0;
        }
        // scan roles: SE selects SI when 1 and D when 0
        int se = cell.pin_index("SE"), si = cell.pin_index("SI"), d = cell.pin_index("D");
        if (se >= 0 && si >= 0 && d >= 0) {
            const Func &f = funcs.funcs[cell.next_func];
            auto index = [&](int pin) {
                for (size_t i = 0; i < cell.data_inputs.size(); i++)
                    if (cell.data_inputs[i] == pin) return (int)i;
                return -1;
            };
            int ise = index(se), isi = index(si), id = index(d);
            bool ok = true;
            for (uint32_t m = 0; m < f.minterms(); m++) {
                uint32_t flip_si = m ^ (1u << isi), flip_d = m ^ (1u << id);
                if ((m >> ise) & 1) {
                    if (f.value(m) != f.value(flip_d)) ok = false;
                } else {
                    if (f.value(m) != f.value(flip_si)) ok = false;
                }
            }
            if (ok) {
                cell.scan_enable_pin = se;
                cell.scan_in_pin = si;
                cell.data_pin = d;
            }
        } else if (d >= 0) {
            cell.data_pin = d;
        }
        return true;
    }

    bool build_clock_gate(const Group &g, LibCell &cell, const Group *table,
                          std::vector<std::pair<int, const Group *>> &order) {
        cell.kind = CellKind::ClockGate;
        int enable = -1;
        for (auto &o : order) {
            const Group *p = o.second;
            if (p->attr("clock_gate_clock_pin")) cell.clock_pin = o.first;
            if (p->attr("clock_gate_out_pin")) cell.gate_out_pin = o.first;
            if (p->attr("clock_gate_enable_pin")) enable = o.first;
            if (p->attr("clock_gate_test_pin")) cell.gate_test_pin = o.first;
        }
        if (cell.clock_pin < 0 || cell.gate_out_pin < 0 || enable < 0 || !table || table->args.size() < 2) {
            error = "cell " + cell.name + ": clock gate roles or statetable missing";
            return false;
        }
        std::vector<std::string> in_names = split_words(table->args[0]);
        std::vector<std::string> out_names = split_words(table->args[1]);
        const std::string *rows = table->attr("table");
        if (!rows || out_names.size() != 1) {
            error = "cell " + cell.name + ": statetable without table";
            return false;
        }
        int clock_col = -1;
        for (size_t i = 0; i < in_names.size(); i++) {
            int p = cell.pin_index(in_names[i]);
            if (p < 0) {
                error = "cell " + cell.name + ": statetable input " + in_names[i] + " is not a pin";
                return false;
            }
            if (p == cell.clock_pin) clock_col = (int)i;
            else cell.gate_inputs.push_back(p);
        }
        if (clock_col < 0) {
            error = "cell " + cell.name + ": statetable lacks the clock";
            return false;
        }
        // latched value while the clock is low
        int n = (int)cell.gate_inputs.size();
        Func f;
        f.inputs = n;
        f.text = "statetable";
        f.table.assign(((1u << n) + 63) / 64, 0);
        std::vector<int> defined(1u << n, 0);
        std::stringstream rs(*rows);
        std::string row;
        while (std::getline(rs, row, ',')) {
            std::vector<std::string> fields;
            std::stringstream fs(row);
            std::string field;
            while (std::getline(fs, field, ':')) fields.push_back(field);
            if (fields.size() != 3) continue;
            std::vector<std::string> ins = split_words(fields[0]);
            std::string next = trim(fields[2]);
            if (ins.size() != in_names.size()) continue;
            if (ins[clock_col] != "L") continue;
            if (next != "L" && next != "H") {
                error = "cell " + cell.name + ": statetable row '" + trim(row) + "' is not a plain level";
                return false;
            }
            for (uint32_t m = 0; m < (1u << n); m++) {
                bool match = true;
                int k = 0;
                for (size_t i = 0; i < ins.size(); i++) {
                    if ((int)i == clock_col) continue;
                    int bit = (m >> k) & 1;
                    if (ins[i] == "L" && bit) match = false;
                    if (ins[i] == "H" && !bit) match = false;
                    k++;
                }
                if (match) {
                    f.set(m, next == "H");
                    defined[m] = 1;
                }
            }
        }
        for (uint32_t m = 0; m < (1u << n); m++)
            if (!defined[m]) {
                error = "cell " + cell.name + ": statetable does not cover every enable value";
                return false;
            }
        f.finish();
        cell.enable_func = funcs.add(f);
        // GCLK must be the clock ANDed with the latched enable
        const std::string *sf = nullptr;
        for (auto &o : order)
            if (o.first == cell.gate_out_pin) sf = o.second->attr("state_function");
        if (!sf) {
            error = "cell " + cell.name + ": gated clock output has no state_function";
            return false;
        }
        std::string err;
        Expr e = parse_expression(*sf, {cell.pins[cell.clock_pin].name, out_names[0]}, err);
        if (!err.empty() || e.eval({false, false}) || e.eval({false, true}) || e.eval({true, false}) ||
            !e.eval({true, true})) {
            error = "cell " + cell.name + ": gated clock is not CLK AND latched enable";
            return false;
        }
        (void)g;
        return true;
    }
};

} // namespace

bool Library::read_files(const std::vector<std::string> &paths, int threads, std::string &error) {
    std::vector<Group> trees(paths.size());
    std::vector<std::string> errors(paths.size());
    std::vector<std::thread> pool;
    auto work = [&](size_t i) {
        std::string data;
        if (!read_whole_file(paths[i], data)) {
            errors[i] = "cannot read " + paths[i];
            return;
        }
        Parser p(data);
        trees[i].type = "file";
        if (!p.statements(&trees[i], true)) errors[i] = paths[i] + ": " + p.error;
    };
    for (size_t start = 0; start < paths.size(); start += threads) {
        pool.clear();
        for (size_t i = start; i < paths.size() && i < start + threads; i++) pool.emplace_back(work, i);
        for (auto &t : pool) t.join();
    }
    for (size_t i = 0; i < paths.size(); i++)
        if (!errors[i].empty()) {
            error = errors[i];
            return false;
        }

    for (size_t i = 0; i < paths.size(); i++) {
        for (const Group &lib : trees[i].groups) {
            if (lib.type != "library") continue;
            CellBuilder b(*funcs);
            b.collect_types(lib);
            for (const Group &c : lib.groups) {
                if (c.type != "cell") continue;
                LibCell cell;
                if (!b.build(c, cell)) {
                    // kept, so that only an instance of it fails
                    cell.kind = CellKind::Unsupported;
                    cell.problem = paths[i] + ": " + b.error;
                    b.error.clear();
                }
                if (by_name.count(cell.name)) {
                    warnings.push_back("cell " + cell.name + " defined again in " + paths[i] + ", first kept");
                    continue;
                }
                by_name[cell.name] = (int)cells.size();
                cells.push_back(std::move(cell));
            }
        }
    }
    return true;
}
