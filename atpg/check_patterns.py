#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_patterns.py  Cycle simulation of a pattern file on a netlist
# -----------------------------------------------------------------------------
"""Apply a stuck-at pattern file to a small netlist, cycle by cycle, as the
test protocol does: setup, shift with unload compare, capture on one clock.
The setup follows the power-up that the pattern file names, the test-mode one
with scan_en high in every reset cycle but the last, unless --power-up says
otherwise.
The fault-free netlist must match every compared bit. Each fault of the fault
list is then planted in turn: a DT fault must first fail at its first pattern,
a DI fault must fail somewhere, and an untestable fault must never fail.
Cell functions come from the Liberty files and are evaluated by enumeration,
so this shares no code with the ATPG."""

import argparse
import gzip
import itertools
import re
import sys

# =============================================================================
# Liberty
# =============================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as f:
        return f.read()


def group_body(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[start:i + 1]
    raise ValueError("unbalanced group")


def expression(text):
    """Liberty expression to a Python expression over a dict v."""
    t = text.replace('"', "").strip()
    t = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r'v["\1"]', t)
    t = t.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    t = t.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    return compile(t.strip(), text, "eval")


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "comb"
        for m in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pbody = group_body(body, m.end() - 1)
            d = re.search(r"direction\s*:\s*(\w+)", pbody)
            if not d or d.group(1) == "internal":
                continue
            self.pins[m.group(1)] = d.group(1)
            f = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pbody)
            if f and d.group(1) == "output":
                self.functions[m.group(1)] = f.group(1)
            if "clock_gate_clock_pin" in pbody:
                self.gate_clock = m.group(1)
            if "clock_gate_out_pin" in pbody:
                self.gate_out = m.group(1)
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
        table = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body)
        if ff:
            self.kind = "flop"
            fbody = group_body(body, ff.end() - 1)
            self.state = (ff.group(1), ff.group(2))
            self.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", fbody).group(1).strip()
            self.next_state = expression(re.search(r"next_state\s*:\s*\"([^\"]*)\"", fbody).group(1))
            self.outputs = {p: expression(f) for p, f in self.functions.items()}
        elif table:
            self.kind = "gate"
            tbody = group_body(body, table.end() - 1)
            self.table_inputs = table.group(1).split()
            rows = re.search(r"table\s*:\s*\"(.*?)\"\s*;", tbody, re.S).group(1)
            self.rows = []
            for row in rows.replace("\\", " ").split(","):
                parts = [p.split() for p in row.split(":")]
                if len(parts) == 3:
                    self.rows.append((parts[0], parts[2][0]))
        else:
            self.outputs = {p: expression(f) for p, f in self.functions.items()}
        self.inputs = [p for p, d in self.pins.items() if d == "input"]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for m in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = m.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, group_body(text, m.end() - 1))
    return cells


def ternary(code, names, values):
    """Evaluate over every completion of the unknown inputs."""
    unknown = [n for n in names if values[n] is None]
    seen = set()
    for bits in itertools.product((False, True), repeat=len(unknown)):
        v = {n: bool(values[n]) for n in names if values[n] is not None}
        v.update(zip(unknown, bits))
        seen.add(bool(eval(code, {}, {"v": v})))
        if len(seen) > 1:
            return None
    return int(seen.pop())


# =============================================================================
# Netlist
# =============================================================================


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        body = re.search(r"module\s+" + top + r"\b(.*?)endmodule", text, re.S).group(1)
        self.inputs, self.outputs = [], []
        for kind, rng, names in re.findall(r"\b(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body):
            bits = []
            for n in [x.strip() for x in names.split(",") if x.strip()]:
                if rng:
                    hi, lo = [int(x) for x in re.findall(r"\d+", rng)]
                    bits += ["%s[%d]" % (n, i) for i in range(min(hi, lo), max(hi, lo) + 1)]
                else:
                    bits.append(n)
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.instances = []
        for m in re.finditer(r"\b([A-Za-z0-9_]+)\s+\\?([A-Za-z0-9_\[\]\.$/]+)\s*\((\s*\..*?)\)\s*;", body, re.S):
            pins = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\s*\(([^()]*)\)", m.group(3)))
            self.instances.append((m.group(1), m.group(2), pins))


# =============================================================================
# Simulation
# =============================================================================


class Machine:
    def __init__(self, net, cells, fault=None):
        self.net, self.cells = net, cells
        self.fault = fault
        self.state = {}
        self.latch = {}
        self.values = {}
        self.inputs = {}
        self.order = [i for i in net.instances if cells[i[0]].kind == "comb"]

    def pin_value(self, inst, pin, net_name):
        if self.fault and self.fault[0] == inst + "/" + pin:
            return self.fault[1]
        if net_name in ("1'b0", "1'b1"):
            return int(net_name[-1])
        return self.values.get(net_name)

    def drive(self, inst, pin, net_name, value):
        if self.fault and self.fault[0] == inst + "/" + pin:
            value = self.fault[1]
        if net_name:
            self.values[net_name] = value

    def settle(self):
        self.values = {}
        for name, value in self.inputs.items():
            if self.fault and self.fault[0] == name:
                value = self.fault[1]
            self.values[name] = value
        for cell, inst, pins in self.net.instances:
            c = self.cells[cell]
            if c.kind == "flop":
                s = self.state.get(inst)
                for out, code in c.outputs.items():
                    v = None if s is None else int(eval(code, {}, {"v": {c.state[0]: bool(s), c.state[1]: not s}}))
                    self.drive(inst, out, pins.get(out), v)
        for _ in range(len(self.order) + 2):
            changed = False
            for cell, inst, pins in self.net.instances:
                c = self.cells[cell]
                if c.kind == "gate":
                    v = self.pin_value(inst, c.gate_clock, pins.get(c.gate_clock))
                    iq = self.latch.get(inst)
                    out = None if v is None or iq is None else int(v and iq)
                    if v == 0:
                        out = 0
                    if self.values.get(pins.get(c.gate_out), "unset") != out:
                        self.drive(inst, c.gate_out, pins.get(c.gate_out), out)
                        changed = True
                    continue
                if c.kind != "comb":
                    continue
                ins = {p: self.pin_value(inst, p, pins.get(p)) for p in c.inputs}
                for out, code in c.outputs.items():
                    v = ternary(code, c.inputs, ins)
                    if self.fault and self.fault[0] == inst + "/" + out:
                        v = self.fault[1]
                    net_name = pins.get(out)
                    if net_name and self.values.get(net_name, "unset") != v:
                        self.values[net_name] = v
                        changed = True
            if not changed:
                break
        # clock gate latches are open while their clock is low
        for cell, inst, pins in self.net.instances:
            c = self.cells[cell]
            if c.kind != "gate":
                continue
            if self.pin_value(inst, c.gate_clock, pins.get(c.gate_clock)) == 0:
                ins = [self.pin_value(inst, p, pins.get(p)) for p in c.table_inputs]
                self.latch[inst] = self.gate_level(c, ins)

    def gate_level(self, c, ins):
        result = set()
        for row, out in c.rows:
            options = []
            for want, have in zip(row, ins):
                options.append(want == "-" or have is None or (want == "H") == bool(have))
            if all(options) and row[c.table_inputs.index(c.gate_clock)] == "L":
                result.add(out == "H")
        return int(result.pop()) if len(result) == 1 else None

    def output(self, name):
        v = self.values.get(name)
        if self.fault and self.fault[0] == name:
            v = self.fault[1]
        return v

    def edge(self, clocks):
        """Rising edge of the named clocks: flops whose clock pin rises capture."""
        before = {}
        for cell, inst, pins in self.net.instances:
            c = self.cells[cell]
            if c.kind == "flop":
                before[inst] = self.pin_value(inst, c.clock, pins.get(c.clock))
        nexts = {}
        for cell, inst, pins in self.net.instances:
            c = self.cells[cell]
            if c.kind != "flop":
                continue
            names = [p for p in c.inputs if p != c.clock]
            ins = {p: self.pin_value(inst, p, pins.get(p)) for p in names}
            nexts[inst] = ternary(c.next_state, names, ins)
        for name in clocks:
            self.inputs[name] = 1
        self.settle()
        for cell, inst, pins in self.net.instances:
            c = self.cells[cell]
            if c.kind != "flop":
                continue
            after = self.pin_value(inst, c.clock, pins.get(c.clock))
            if before[inst] == 0 and after == 1:
                self.state[inst] = nexts[inst]
            elif before[inst] is None or after is None:
                if self.state.get(inst) != nexts[inst]:
                    self.state[inst] = None
        for name in clocks:
            self.inputs[name] = 0
        self.settle()


RESET_CYCLES = 32


def run(net, cells, pat, args, fault=None, stop_early=False):
    """Returns the list of failing compares as (pattern index, kind)."""
    m = Machine(net, cells, fault)
    clocks = args.clock
    for name in net.inputs:
        m.inputs[name] = 0
    holds = dict((h.split("=")[0], int(h.split("=")[1])) for h in args.hold)
    setup = dict((h.split("=")[0], int(h.split("=")[1])) for h in args.setup)
    for name in holds:
        m.inputs[name] = 0

    # reset, with scan_en high but in the last cycle for the test-mode entry
    for cycle in range(RESET_CYCLES):
        m.inputs[args.scan_enable] = int(args.power_up == "test-mode" and cycle < RESET_CYCLES - 1)
        m.settle()
        m.edge(clocks)

    # release, and the wake with scan_en low
    for name, value in setup.items():
        m.inputs[name] = value
    for name, value in holds.items():
        m.inputs[name] = value
    m.inputs[args.scan_enable] = setup.get(args.scan_enable, int(args.power_up == "release-edge"))
    m.settle()
    m.edge(clocks)
    m.inputs[args.scan_enable] = setup.get(args.scan_enable, 0)
    m.settle()
    for _ in range(15 + args.setup_wait):
        m.edge(clocks)

    fails = []
    shift = pat["shift"]
    chains = pat["chains"]
    previous = None
    for index in range(len(pat["patterns"]) + 1):
        p = pat["patterns"][index] if index < len(pat["patterns"]) else None
        m.inputs[args.scan_enable] = 1
        m.settle()
        for cycle in range(shift):
            for k, clock, length in chains:
                t = cycle - (shift - length)
                bit = 0
                if p is not None and t >= 0:
                    bit = (p["load"][k] >> t) & 1
                m.inputs["scan_in[%d]" % k] = bit
            m.settle()
            if previous is not None:
                for k, clock, length in chains:
                    if cycle < length:
                        value, care = previous["unload"][k]
                        if (care >> cycle) & 1:
                            got = m.output("scan_out[%d]" % k)
                            if got != (value >> cycle) & 1:
                                fails.append((previous["index"], "unload"))
                                if stop_early:
                                    return fails
            m.edge(clocks)
        if p is None:
            break
        for j, name in enumerate(pat["inputs"]):
            m.inputs[name] = (p["pi"] >> j) & 1
        if p["capture"] != "none":
            m.inputs[args.scan_enable] = 0
        m.settle()
        value, care = p["po"]
        for j, name in enumerate(pat["outputs"]):
            if (care >> j) & 1 and m.output(name) != (value >> j) & 1:
                fails.append((p["index"], "po"))
                if stop_early:
                    return fails
        if p["capture"] != "none":
            m.edge([p["capture"]])
        previous = p
    return fails


def read_patterns(path):
    pat = {"chains": [], "patterns": [], "power_up": "functional"}
    current = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        w = line.split()
        if w[0] == "shift_cycles":
            pat["shift"] = int(w[1])
        elif w[0] == "chain":
            pat["chains"].append((int(w[1]), w[2], int(w[3])))
        elif w[0] == "inputs":
            pat["inputs"] = w[2:]
        elif w[0] == "outputs":
            pat["outputs"] = w[2:]
        elif w[0] == "power_up":
            if w[1:] != ["test_mode"]:
                raise ValueError("power_up line is not \"power_up test_mode\": " + line)
            pat["power_up"] = "test-mode"
        elif w[0] == "pattern":
            current = {"index": int(w[1]), "capture": w[2], "load": {}, "unload": {}}
            pat["patterns"].append(current)
        elif w[0] == "load":
            current["load"][int(w[1])] = int(w[2], 16)
        elif w[0] == "pi":
            current["pi"] = int(w[1], 16)
        elif w[0] == "po":
            current["po"] = (int(w[1], 16), int(w[2], 16))
        elif w[0] == "unload":
            current["unload"][int(w[1])] = (int(w[2], 16), int(w[3], 16))
    return pat


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--patterns", required=True)
    ap.add_argument("--faults", required=True)
    ap.add_argument("--clock", action="append", required=True)
    ap.add_argument("--hold", action="append", default=[])
    ap.add_argument("--setup", action="append", default=[])
    ap.add_argument("--scan-enable", default="scan_en")
    ap.add_argument("--setup-wait", type=int, default=4)
    ap.add_argument("--power-up", choices=("functional", "test-mode", "release-edge"),
                    help="power-up of the tester, by default the one the pattern file names; release-edge "
                         "holds scan_en high at the release edge alone, as the first form of revision 1.3 did")
    args = ap.parse_args()

    net = Netlist(args.netlist, args.top)
    cells = read_cells(args.lib, set(i[0] for i in net.instances))
    missing = set(i[0] for i in net.instances) - set(cells)
    if missing:
        print("CHECK FAIL: cells without Liberty: %s" % " ".join(sorted(missing)))
        return 1
    try:
        pat = read_patterns(args.patterns)
    except ValueError as error:
        print("CHECK FAIL: %s" % error)
        return 1
    if args.power_up is None:
        args.power_up = pat["power_up"]
    print("power-up: %s%s" % (args.power_up, "" if args.power_up == pat["power_up"] else
                              ", the pattern file names " + pat["power_up"]))

    errors = 0
    good = run(net, cells, pat, args)
    if good:
        print("CHECK FAIL: fault-free netlist fails %d compares, first at pattern %d (%s)" % (len(good), good[0][0], good[0][1]))
        errors += 1
    else:
        print("fault-free netlist matches every compared bit of %d patterns" % len(pat["patterns"]))

    checked = {"DT": 0, "DI": 0, "UT": 0}
    for line in open(args.faults):
        if line.startswith("#") or not line.strip():
            continue
        w = line.split()
        site, stuck, cls, first = w[2], int(w[3][2]), w[4], w[6]
        # blocked faults may fail in setup, which the capture model leaves out
        if cls not in ("DT", "DI", "UT_TIED", "UT_UNUSED", "UT_REDUNDANT"):
            continue
        fails = run(net, cells, pat, args, fault=(site, stuck), stop_early=True)
        if cls == "DT":
            checked["DT"] += 1
            if not fails:
                print("CHECK FAIL: %s sa%d is DT at pattern %s but no compare fails" % (site, stuck, first))
                errors += 1
            elif fails[0][0] != int(first):
                print("CHECK FAIL: %s sa%d is DT at pattern %s but first fails at pattern %d" % (site, stuck, first, fails[0][0]))
                errors += 1
        elif cls == "DI":
            checked["DI"] += 1
            if not fails:
                print("CHECK FAIL: %s sa%d is DI but no compare fails" % (site, stuck))
                errors += 1
        else:
            checked["UT"] += 1
            if fails:
                print("CHECK FAIL: %s sa%d is %s but pattern %d detects it" % (site, stuck, cls, fails[0][0]))
                errors += 1
    print("planted faults: %d DT, %d DI, %d untestable checked" % (checked["DT"], checked["DI"], checked["UT"]))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
