// ----------------------------------------------------------------------------
// verilog.cpp  Flat structural Verilog reader
// ----------------------------------------------------------------------------

#include "verilog.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace {

struct Token {
    enum Kind { End, Ident, Number, Punct } kind = End;
    std::string text;
    int line = 0;
};

struct Lexer {
    std::string s;
    size_t pos = 0;
    int line = 1;

    Token next() {
        for (;;) {
            while (pos < s.size() && isspace((unsigned char)s[pos])) {
                if (s[pos] == '\n') line++;
                pos++;
            }
            if (pos + 1 < s.size() && s[pos] == '/' && s[pos + 1] == '/') {
                while (pos < s.size() && s[pos] != '\n') pos++;
                continue;
            }
            if (pos + 1 < s.size() && s[pos] == '/' && s[pos + 1] == '*') {
                size_t end = s.find("*/", pos + 2);
                if (end == std::string::npos) end = s.size();
                for (size_t i = pos; i < end; i++)
                    if (s[i] == '\n') line++;
                pos = end + 2;
                continue;
            }
            if (pos + 1 < s.size() && s[pos] == '(' && s[pos + 1] == '*') {
                size_t end = s.find("*)", pos + 2);
                if (end == std::string::npos) end = s.size();
                pos = end + 2;
                continue;
            }
            break;
        }
        Token t;
        t.line = line;
        if (pos >= s.size()) return t;
        char c = s[pos];
        if (c == '\\') {
            size_t start = ++pos;
            while (pos < s.size() && !isspace((unsigned char)s[pos])) pos++;
            t.kind = Token::Ident;
            t.text = s.substr(start, pos - start);
            return t;
        }
        if (isalpha((unsigned char)c) || c == '_' || c == '$') {
            size_t start = pos;
            while (pos < s.size() && (isalnum((unsigned char)s[pos]) || s[pos] == '_' || s[pos] == '$')) pos++;
            t.kind = Token::Ident;
            t.text = s.substr(start, pos - start);
            return t;
        }
        if (isdigit((unsigned char)c) || c == '\'') {
            size_t start = pos;
            while (pos < s.size() && (isalnum((unsigned char)s[pos]) || s[pos] == '\'' || s[pos] == '_')) pos++;
            t.kind = Token::Number;
            t.text = s.substr(start, pos - start);
            return t;
        }
        t.kind = Token::Punct;
        t.text = std::string(1, c);
        pos++;
        return t;
    }
};

struct Reader {
    Lexer lex;
    Token tok;
    std::string error;
    VModule *mod = nullptr;

    void advance() { tok = lex.next(); }
    bool is(const char *p) const { return tok.kind == Token::Punct && tok.text == p; }
    bool fail(const std::string &m) {
        if (error.empty()) error = "line " + std::to_string(tok.line) + ": " + m;
        return false;
    }
    bool expect(const char *p) {
        if (!is(p)) return fail(std::string("expected '") + p + "' near '" + tok.text + "'");
        advance();
        return true;
    }

    bool number(int &v) {
        if (tok.kind != Token::Number) return fail("expected a number near '" + tok.text + "'");
        v = std::stoi(tok.text);
        advance();
        return true;
    }

    bool range(int &msb, int &lsb) {
        if (!expect("[") || !number(msb) || !expect(":") || !number(lsb) || !expect("]")) return false;
        return true;
    }

    static bool constant_bits(const std::string &text, std::vector<std::string> &bits) {
        size_t q = text.find('\'');
        if (q == std::string::npos) {
            unsigned long v = std::stoul(text);
            for (int i = 31; i >= 0; i--) bits.push_back((v >> i) & 1 ? "1'b1" : "1'b0");
            return true;
        }
        int width = q == 0 ? 32 : std::stoi(text.substr(0, q));
        char base = (char)tolower(text[q + 1]);
        std::string digits = text.substr(q + 2);
        std::vector<int> value;   // lsb first
        int per = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
        if (per == 0) {
            unsigned long v = std::stoul(digits);
            for (int i = 0; i < width; i++) value.push_back((v >> i) & 1);
        } else {
            for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
                if (*it == '_') continue;
                int d = isdigit((unsigned char)*it) ? *it - '0' : tolower(*it) - 'a' + 10;
                if (tolower(*it) == 'x' || tolower(*it) == 'z') return false;
                for (int i = 0; i < per; i++) value.push_back((d >> i) & 1);
            }
        }
        value.resize(width, 0);
        for (int i = width - 1; i >= 0; i--) bits.push_back(value[i] ? "1'b1" : "1'b0");
        return true;
    }

    void name_bits(const std::string &n, std::vector<std::string> &bits) {
        auto r = mod->ranges.find(n);
        if (r == mod->ranges.end()) {
            bits.push_back(n);
            return;
        }
        int msb = r->second.first, lsb = r->second.second;
        int step = msb >= lsb ? -1 : 1;
        for (int i = msb;; i += step) {
            bits.push_back(n + "[" + std::to_string(i) + "]");
            if (i == lsb) break;
        }
    }

    // A net expression: name, name[i], name[a:b], {..}, constant
    bool expression(std::vector<std::string> &bits) {
        if (is("{")) {
            advance();
            for (;;) {
                if (!expression(bits)) return false;
                if (is(",")) {
                    advance();
                    continue;
                }
                return expect("}");
            }
        }
        if (tok.kind == Token::Number) {
            if (!constant_bits(tok.text, bits)) return fail("unsupported constant " + tok.text);
            advance();
            return true;
        }
        if (tok.kind != Token::Ident) return fail("expected a net near '" + tok.text + "'");
        std::string n = tok.text;
        advance();
        if (is("[")) {
            advance();
            int a, b;
            if (!number(a)) return false;
            if (is(":")) {
                advance();
                if (!number(b)) return false;
                int step = a >= b ? -1 : 1;
                for (int i = a;; i += step) {
                    bits.push_back(n + "[" + std::to_string(i) + "]");
                    if (i == b) break;
                }
            } else {
                bits.push_back(n + "[" + std::to_string(a) + "]");
            }
            return expect("]");
        }
        name_bits(n, bits);
        return true;
    }

    bool declaration(int direction) {
        advance();
        bool vec = false;
        int msb = 0, lsb = 0;
        if (tok.kind == Token::Ident && (tok.text == "wire" || tok.text == "reg")) advance();
        if (is("[")) {
            if (!range(msb, lsb)) return false;
            vec = true;
        }
        for (;;) {
            if (tok.kind != Token::Ident) return fail("expected a name in a declaration");
            std::string n = tok.text;
            advance();
            if (vec) mod->ranges[n] = {msb, lsb};
            if (direction) {
                VPort &p = mod->ports[n];
                p.name = n;
                p.direction = direction;
                p.vector = vec;
                p.msb = msb;
                p.lsb = lsb;
            }
            if (is(",")) {
                advance();
                continue;
            }
            return expect(";");
        }
    }

    bool instance(const std::string &type) {
        VInstance inst;
        inst.type = type;
        inst.line = tok.line;
        if (is("#")) {
            advance();
            if (!expect("(")) return false;
            int depth = 1;
            while (depth > 0 && tok.kind != Token::End) {
                if (is("(")) depth++;
                if (is(")")) depth--;
                advance();
            }
        }
        if (tok.kind != Token::Ident) return fail("expected an instance name after " + type);
        inst.name = tok.text;
        advance();
        if (!expect("(")) return false;
        while (!is(")")) {
            if (!is(".")) return fail("only named connections are supported (instance " + inst.name + ")");
            advance();
            VConnection c;
            c.pin = tok.text;
            advance();
            if (!expect("(")) return false;
            if (!is(")"))
                if (!expression(c.bits)) return false;
            if (!expect(")")) return false;
            inst.connections.push_back(c);
            if (is(",")) advance();
        }
        advance();
        if (!expect(";")) return false;
        mod->instances.push_back(std::move(inst));
        return true;
    }

    bool assign() {
        advance();
        for (;;) {
            std::vector<std::string> lhs, rhs;
            if (!expression(lhs) || !expect("=") || !expression(rhs)) return false;
            if (lhs.size() != rhs.size()) return fail("assign of different widths");
            for (size_t i = 0; i < lhs.size(); i++) mod->assigns.emplace_back(lhs[i], rhs[i]);
            if (is(",")) {
                advance();
                continue;
            }
            return expect(";");
        }
    }

    bool module_body() {
        while (tok.kind != Token::End) {
            if (tok.kind != Token::Ident) return fail("unexpected '" + tok.text + "'");
            const std::string &w = tok.text;
            if (w == "endmodule") {
                advance();
                return true;
            }
            bool ok;
            if (w == "input") ok = declaration(1);
            else if (w == "output") ok = declaration(2);
            else if (w == "inout") ok = declaration(3);
            else if (w == "wire" || w == "reg" || w == "tri") ok = declaration(0);
            else if (w == "assign") ok = assign();
            else {
                std::string type = w;
                advance();
                ok = instance(type);
            }
            if (!ok) return false;
        }
        return fail("missing endmodule");
    }

    bool skip_module() {
        while (tok.kind != Token::End) {
            if (tok.kind == Token::Ident && tok.text == "endmodule") {
                advance();
                return true;
            }
            advance();
        }
        return fail("missing endmodule");
    }
};

} // namespace

std::vector<std::string> VModule::port_bits(const VPort &p) const {
    std::vector<std::string> bits;
    if (!p.vector) {
        bits.push_back(p.name);
        return bits;
    }
    int lo = std::min(p.msb, p.lsb), hi = std::max(p.msb, p.lsb);
    for (int i = lo; i <= hi; i++) bits.push_back(p.name + "[" + std::to_string(i) + "]");
    return bits;
}

bool read_verilog(const std::string &path, const std::string &top, VModule &module, std::string &error) {
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        error = "cannot read " + path;
        return false;
    }
    std::stringstream ss;
    ss << in.rdbuf();
    Reader r;
    r.lex.s = ss.str();
    r.advance();
    bool found = false;
    while (r.tok.kind != Token::End) {
        if (r.tok.kind != Token::Ident || r.tok.text != "module") {
            error = path + ": line " + std::to_string(r.tok.line) + ": expected module";
            return false;
        }
        r.advance();
        std::string name = r.tok.text;
        r.advance();
        bool wanted = name == top;
        VModule scratch;
        r.mod = wanted ? &module : &scratch;
        r.mod->name = name;
        if (r.is("(")) {
            r.advance();
            while (!r.is(")")) {
                if (r.tok.kind == Token::Ident) r.mod->port_order.push_back(r.tok.text);
                if (r.tok.kind == Token::End) break;
                r.advance();
            }
            r.advance();
        }
        if (!r.expect(";")) break;
        bool ok = wanted ? r.module_body() : r.skip_module();
        if (!ok) break;
        found = found || wanted;
    }
    if (!r.error.empty()) {
        error = path + ": " + r.error;
        return false;
    }
    if (!found) {
        error = path + ": module " + top + " not found";
        return false;
    }
    return true;
}
