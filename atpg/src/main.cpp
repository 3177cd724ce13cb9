// ----------------------------------------------------------------------------
// main.cpp  Command line of the stuck-at ATPG
// ----------------------------------------------------------------------------

#include "flow.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <sys/stat.h>

namespace {

void usage() {
    fprintf(stderr,
            "usage: yaqui_atpg --netlist FILE --lib FILE... --out DIR [options]\n"
            "  --top NAME               top module (yaqui_bpe)\n"
            "  --chains FILE            chain report to check the traced chains against\n"
            "  --test-mode FILE         values of the non-scan flops, once a file\n"
            "  --prefix NAME            output file prefix (yaqui_bpe_stuck)\n"
            "  --clock PORT             capture clock, in domain order (clk, hclk)\n"
            "  --scan-enable PORT       (scan_en)\n"
            "  --hold PORT=V            port held for the whole test (pwr_req=1, hresetn=1)\n"
            "  --setup PORT=V           free input value after setup (rst_n=1)\n"
            "  --threads N              (6)\n"
            "  --seed N                 (1)\n"
            "  --backtrack-limit N      (256)\n"
            "  --retry-limit N          limit of the second pass on aborted faults (2048)\n"
            "  --random-patterns N      most random patterns simulated (16384)\n"
            "  --random-block N         patterns in a block of the stop rule (512)\n"
            "  --random-min N           stop when a block detects fewer new faults (64)\n"
            "  --chunk N                faults per round of PODEM (100000)\n"
            "  --merge-tries N          failed merges that close a pattern (512)\n"
            "  --no-topup               random patterns only\n"
            "  --no-compact             keep every pattern\n"
            "  --capture-cycles N       capture cycles of the tester (3)\n"
            "  --chain-random-loads N   random loads added to the chain test (2)\n"
            "  --shift-split N          most flops whose start values a shift proof splits on (8)\n"
            "  --retry-restarts N       perturbed searches before the retry (4)\n"
            "  --frontier KIND          frontier gate by distance or observability (distance)\n"
            "  --power-up KIND          functional, or test-mode: scan_en high in reset but its last cycle\n"
            "  --power-up-reset N       cycles in reset (32)\n"
            "  --power-up-settle N      cycles from pwr_ack to the first shift (16)\n"
            "  --power-up-timeout N     most cycles from the request to pwr_ack (400)\n"
            "  --power-up-request PORT  held input raised after the release (pwr_req)\n"
            "  --power-up-ack PORT      output that ends the wake, or none (pwr_ack)\n"
            "  --no-search              leave the faults that PODEM aborts as AB\n"
            "  --search-conflicts N     conflicts of the complete search for one fault (20000)\n");
}

bool port_value(const std::string &text, std::pair<std::string, int> &out) {
    size_t eq = text.find('=');
    if (eq == std::string::npos) return false;
    std::string v = text.substr(eq + 1);
    if (v != "0" && v != "1") return false;
    out = {text.substr(0, eq), v == "1"};
    return true;
}

} // namespace

int main(int argc, char **argv) {
    Atpg atpg;
    Options &o = atpg.opt;
    bool clocks_given = false, holds_given = false, setup_given = false;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                fprintf(stderr, "option %s needs a value\n", a.c_str());
                exit(2);
            }
            return argv[++i];
        };
        auto number = [&]() -> long {
            std::string v = value();
            char *end;
            long n = strtol(v.c_str(), &end, 10);
            if (*end || v.empty()) {
                fprintf(stderr, "option %s needs a number\n", a.c_str());
                exit(2);
            }
            return n;
        };
        if (a == "--netlist") o.netlist = value();
        else if (a == "--lib") o.libs.push_back(value());
        else if (a == "--out") o.out_dir = value();
        else if (a == "--top") o.top = value();
        else if (a == "--chains") o.chains = value();
        else if (a == "--test-mode") o.test_modes.push_back(value());
        else if (a == "--prefix") o.prefix = value();
        else if (a == "--clock") {
            if (!clocks_given) o.clocks.clear();
            clocks_given = true;
            o.clocks.push_back(value());
        } else if (a == "--scan-enable") o.scan_enable = value();
        else if (a == "--hold" || a == "--setup") {
            std::pair<std::string, int> pv;
            if (!port_value(value(), pv)) {
                fprintf(stderr, "option %s needs PORT=0 or PORT=1\n", a.c_str());
                return 2;
            }
            if (a == "--hold") {
                if (!holds_given) o.holds.clear();
                holds_given = true;
                o.holds.push_back(pv);
            } else {
                if (!setup_given) o.setup_values.clear();
                setup_given = true;
                o.setup_values.push_back(pv);
            }
        } else if (a == "--threads") o.threads = (int)number();
        else if (a == "--seed") o.seed = (uint64_t)number();
        else if (a == "--backtrack-limit") o.backtrack_limit = (int)number();
        else if (a == "--retry-limit") o.retry_limit = (int)number();
        else if (a == "--random-patterns") o.random_patterns = (int)number();
        else if (a == "--random-block") o.random_block = (int)number();
        else if (a == "--random-min") o.random_min = (int)number();
        else if (a == "--chunk") o.chunk = (int)number();
        else if (a == "--merge-tries") o.merge_tries = (int)number();
        else if (a == "--no-topup") o.topup = false;
        else if (a == "--no-compact") o.compact = false;
        else if (a == "--capture-cycles") o.capture_cycles = (int)number();
        else if (a == "--chain-random-loads") o.chain_random_loads = (int)number();
        else if (a == "--shift-split") o.shift_split = (int)number();
        else if (a == "--retry-restarts") o.retry_restarts = (int)number();
        else if (a == "--frontier") {
            std::string v = value();
            if (v != "distance" && v != "observability") {
                fprintf(stderr, "option --frontier needs distance or observability\n");
                return 2;
            }
            o.frontier_observability = v == "observability";
        }
        else if (a == "--power-up") {
            std::string v = value();
            if (v != "functional" && v != "test-mode") {
                fprintf(stderr, "option --power-up needs functional or test-mode\n");
                return 2;
            }
            o.test_mode_entry = v == "test-mode";
        } else if (a == "--power-up-reset") o.power_up_reset = (int)number();
        else if (a == "--power-up-settle") o.power_up_settle = (int)number();
        else if (a == "--power-up-timeout") o.power_up_timeout = (int)number();
        else if (a == "--power-up-request") o.power_up_request = value();
        else if (a == "--power-up-ack") o.power_up_ack = value();
        else if (a == "--no-search") o.search = false;
        else if (a == "--search-conflicts") o.search_conflicts = number();
        else if (a == "--help" || a == "-h") {
            usage();
            return 0;
        } else {
            fprintf(stderr, "unknown option %s\n", a.c_str());
            usage();
            return 2;
        }
    }
    if (!clocks_given) o.clocks = {"clk", "hclk"};
    if (!holds_given) o.holds = {{"pwr_req", 1}, {"hresetn", 1}};
    if (!setup_given) o.setup_values = {{"rst_n", 1}};
    if (o.netlist.empty() || o.libs.empty() || o.out_dir.empty()) {
        usage();
        return 2;
    }
    if (o.threads < 1 || o.threads > 64 || o.random_block < 64 || o.chunk < 1 || o.shift_split < 1 ||
        o.shift_split > 10 || o.chain_random_loads < 0 || o.retry_restarts < 0) {
        fprintf(stderr, "threads must be 1 to 64, the random block at least 64, the chunk at least 1 and the "
                        "shift split 1 to 10\n");
        return 2;
    }
    if (o.power_up_reset < 1 || o.power_up_settle < 1 || o.power_up_timeout < 1 || o.search_conflicts < 1) {
        fprintf(stderr, "the power-up cycles, its time-out and the search's conflicts must be at least 1\n");
        return 2;
    }
    if (o.test_mode_entry && o.power_up_reset < 2) {
        fprintf(stderr, "the test-mode power-up needs at least 2 cycles in reset\n");
        return 2;
    }
    if (o.clocks.size() > 2) {
        fprintf(stderr, "at most two capture clocks are supported\n");
        return 2;
    }
    mkdir(o.out_dir.c_str(), 0755);
    std::string log_path = o.out_dir + "/" + o.prefix + ".log";
    atpg.log = fopen(log_path.c_str(), "w");
    if (!atpg.log) {
        fprintf(stderr, "cannot write %s\n", log_path.c_str());
        return 1;
    }
    std::string error;
    bool ok = atpg.run(error);
    if (!ok) atpg.say("ATPG FAIL: %s", error.c_str());
    fclose(atpg.log);
    return ok ? 0 : 1;
}
