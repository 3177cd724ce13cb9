#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# plant_faults.py  Planted stuck-at faults against the scan patterns
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

TOP = "yaqui_bpe"
SELECT = "patterns_tb.fault_select"
CLASSES = {"DT", "DI", "UT_TIED", "UT_UNUSED", "UT_BLOCKED", "UT_REDUNDANT", "AU", "AB", "ND"}
GROUPS = {"spare", "shadow", "out_of_chain", "other"}

NET = re.compile(r"\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")


def fail(message):
    print(f"FAULTS FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Fault list
# -----------------------------------------------------------------------------

class Fault:
    def __init__(self, fields):
        self.id, self.site, self.stuck, self.kind, self.group, first = fields[1:7]
        self.pattern = None if first == "-" else int(first)
        self.select = 0

    def value(self):
        return "1'b0" if self.stuck == "sa0" else "1'b1"


def read_faults(path):
    faults = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if (fields[0] != "fault" or len(fields) != 8 or fields[3] not in ("sa0", "sa1")
                    or fields[4] not in CLASSES or fields[5] not in GROUPS
                    or not (fields[6] == "-" or fields[6].isdigit())):
                fail(f"{path} line {number} not understood: {line.strip()}")
            if fields[4] == "DT" and fields[6] == "-":
                fail(f"{path} line {number}: a DT fault without its first pattern")
            faults.append(Fault(fields))
    if not faults:
        fail(f"{path} lists no faults")
    return faults


# -----------------------------------------------------------------------------
# Pin directions
# -----------------------------------------------------------------------------

# Output pins and bus widths of every cell and macro, from their models
def read_models(paths):
    outputs = {}
    widths = {}
    module = None
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*module\s+([A-Za-z0-9_]+)", line)
                if match:
                    module = match.group(1)
                    outputs[module] = set()
                    widths[module] = {}
                    continue
                match = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):0\]\s*)?([^;]+);", line)
                if match and module:
                    for pin in match.group(3).split(","):
                        pin = pin.strip()
                        widths[module][pin] = int(match.group(2)) + 1 if match.group(2) else 1
                        if match.group(1) == "output":
                            outputs[module].add(pin)
    return outputs, widths


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def split_nets(expression):
    """The nets of a connection, most significant first, and whether it is a concatenation"""
    text = expression.strip()
    concatenation = text.startswith("{") and text.endswith("}")
    parts = [part.strip() for part in text[1:-1].split(",")] if concatenation else [text]
    nets = [part + " " if part.startswith("\\") else part for part in parts]
    if not all(NET.fullmatch(net) for net in nets):
        return None, concatenation
    return nets, concatenation


def join_nets(nets, concatenation):
    return "{" + ",\n    ".join(nets) + "}" if concatenation else nets[0]


class Netlist:
    def __init__(self, path):
        with open(path) as text:
            self.text = text.read()
        start = re.search(r"^module\s+" + TOP + r"\b", self.text, re.M)
        if not start:
            fail(f"{path}: no module {TOP}")
        end = self.text.find("\nendmodule", start.start())
        if end < 0:
            fail(f"{path}: module {TOP} has no end")
        self.head = self.text[:start.start()]
        self.body = self.text[start.start():end + 1]
        self.tail = self.text[end + 1:]
        self.statements = self.body.split(";")
        self.instances = {}
        for index, statement in enumerate(self.statements):
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(", statement)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2).strip()
                self.instances[name[1:] if name.startswith("\\") else name] = (index, match.group(1))
        if not self.instances:
            fail(f"{path}: no instances found")
        self.first_instance = min(index for index, _ in self.instances.values())
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                                 self.body, re.M):
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(low, high + 1):
                    self.ports[f"{match.group(4)}[{bit}]"] = match.group(1)
            else:
                self.ports[match.group(4)] = match.group(1)
        self.declarations = []
        self.assignments = []

    def connections(self, index):
        """(pin, start, end) of each connection's expression in a statement"""
        statement = self.statements[index]
        found = []
        for match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", statement):
            depth = 1
            position = match.end()
            while depth and position < len(statement):
                character = statement[position]
                if character == "\\":
                    position = statement.index(" ", position)
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                position += 1
            if depth:
                fail(f"connection .{match.group(1)} not understood")
            found.append((match.group(1), match.end(), position - 1))
        return found

    def replace(self, index, start, end, expression):
        statement = self.statements[index]
        self.statements[index] = statement[:start] + expression + statement[end:]

    # Every use of a net in a connection, as (statement, start, end, nets,
    # concatenation, position)
    def uses(self, net):
        found = []
        for index in range(self.first_instance, len(self.statements)):
            if net.strip() not in self.statements[index]:
                continue
            for _, start, end in self.connections(index):
                nets, concatenation = split_nets(self.statements[index][start:end])
                if nets is None:
                    continue
                for position, item in enumerate(nets):
                    if item == net:
                        found.append((index, start, end, nets, concatenation, position))
        return found

    def write(self, path, header):
        body = self.statements[:]
        body[self.first_instance] = "\n" + "\n".join(self.declarations) + "\n" + body[self.first_instance]
        text = ";".join(body) + "\n".join(self.assignments) + "\n"
        with open(path, "w") as out:
            out.write(header + self.head + text + self.tail)


# -----------------------------------------------------------------------------
# Test logic
# -----------------------------------------------------------------------------

# The cells that a select net reaches through buffers and inverters, which
# repair adds on the way to the loads
def selected_cells(netlist, driver):
    if driver not in netlist.instances:
        fail(f"select driver {driver} not in the netlist")
    nets = []
    index = netlist.instances[driver][0]
    for pin, start, end in netlist.connections(index):
        if pin == "Y":
            nets.append(netlist.statements[index][start:end].strip())
    if not nets:
        fail(f"select driver {driver} has no output Y")
    names = {index: name for name, (index, _) in netlist.instances.items()}
    cells = set()
    seen = set(nets)
    while nets:
        net = nets.pop()
        for index, start, end, _, _, _ in netlist.uses(net if not net.startswith("\\") else net + " "):
            statement = netlist.statements[index]
            name = names[index]
            master = netlist.instances[name][1]
            pins = {pin: statement[first:last].strip() for pin, first, last in netlist.connections(index)}
            if pins.get("Y") == net:
                continue
            if re.match(r"(BUF|INV|HB)", master) and "Y" in pins:
                if pins["Y"] not in seen:
                    seen.add(pins["Y"])
                    nets.append(pins["Y"])
                continue
            cells.add(name)
    if not cells:
        fail(f"select driver {driver} reaches no cell")
    return cells


# -----------------------------------------------------------------------------
# Planting
# -----------------------------------------------------------------------------

# Faults on the same site share one planting, each behind its own select.
def mux(faults, expression):
    for fault in faults:
        expression = f"{SELECT} == {fault.select} ? {fault.value()} : {expression}"
    return f"({expression})"


def locate(netlist, outputs, widths, fault):
    """The planting of a fault: (order, key), ports and output pins first"""
    site = fault.site
    if site in netlist.ports:
        return (0, ("port", site))
    instance, _, pin = site.rpartition("/")
    bit = None
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", pin)
    if match:
        pin, bit = match.group(1), int(match.group(2))
    if instance not in netlist.instances:
        fail(f"fault {fault.id}: instance {instance} not in the netlist")
    master = netlist.instances[instance][1]
    if master not in outputs or pin not in widths[master]:
        fail(f"fault {fault.id}: {master} has no pin {pin}")
    width = widths[master][pin]
    if (bit is None) != (width == 1) or (bit is not None and bit >= width):
        fail(f"fault {fault.id}: pin {pin} of {master} is {width} bits wide")
    return (1 if pin in outputs[master] else 2, ("pin", instance, pin, bit, width))


def plant_port(netlist, site, faults):
    local = f"fault{faults[0].select}_net"
    uses = netlist.uses(site)
    if not uses:
        fail(f"port {site} has no connection")
    netlist.declarations.append(f" wire {local};")
    if netlist.ports[site] == "input":
        # every reader sees the stuck value
        netlist.assignments.append(f" assign {local} = {mux(faults, site)};")
    else:
        # the driver and any reader inside keep the good value
        netlist.assignments.append(f" assign {site} = {mux(faults, local)};")
    for index, start, end, nets, concatenation, position in reversed(uses):
        nets = nets[:]
        nets[position] = local
        netlist.replace(index, start, end, join_nets(nets, concatenation))


def plant_pin(netlist, output, instance, pin, bit, width, faults):
    index = netlist.instances[instance][0]
    for name, start, end in netlist.connections(index):
        if name == pin:
            break
    else:
        fail(f"pin {pin} of {instance} is not connected")
    nets, concatenation = split_nets(netlist.statements[index][start:end])
    if nets is None or len(nets) != width:
        fail(f"connection of {instance}/{pin} not understood")
    position = 0 if bit is None else width - 1 - bit
    if output:
        # the whole net follows the stuck output
        local = f"fault{faults[0].select}_net"
        netlist.declarations.append(f" wire {local};")
        netlist.assignments.append(f" assign {nets[position]} = {mux(faults, local)};")
        nets[position] = local
    else:
        nets[position] = mux(faults, nets[position])
    netlist.replace(index, start, end, join_nets(nets, concatenation))


def plant(netlist, outputs, widths, faults):
    sites = {}
    for fault in faults:
        order, key = locate(netlist, outputs, widths, fault)
        sites.setdefault((order, key), []).append(fault)
    for (order, key), group in sorted(sites.items(), key=lambda item: item[0][0]):
        if order == 0:
            plant_port(netlist, key[1], group)
        else:
            plant_pin(netlist, order == 1, *key[1:], group)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(arguments, work, plusargs):
    command = ["scripts/patterns_sim.sh", "full", arguments.planted, arguments.patterns,
               arguments.report, work] + plusargs
    environment = dict(os.environ, SOURCE_NETLIST=arguments.netlist, SHOW_MISMATCHES="3")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("PATTERNS ")), "")
    mismatches = [line for line in lines if line.startswith("MISMATCH ")]
    return result.returncode, verdict, mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("patterns")
    parser.add_argument("report")
    parser.add_argument("work")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--sites", default="", help="draw only from DT faults whose site matches")
    parser.add_argument("--select-driver", default="", help="cell whose output, through buffers and inverters, "
                        "selects the test logic")
    parser.add_argument("--select-count", type=int, default=0, help="faults drawn on the cells it selects")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.faults, arguments.patterns, arguments.report):
        if not os.path.isfile(path):
            fail(f"{path} missing")
    os.makedirs(arguments.work, exist_ok=True)
    arguments.planted = os.path.join(arguments.work, "planted.v")

    models = [os.environ.get("CELL_MODELS", "")] + os.environ.get("MACRO_MODELS", "").split()
    for path in models:
        if not path or not os.path.isfile(path):
            fail(f"model file {path or '(none)'} missing")
    outputs, widths = read_models(models)

    # choice
    faults = read_faults(arguments.faults)
    detected = [fault for fault in faults if fault.kind == "DT" and re.search(arguments.sites, fault.site)]
    if len(detected) < arguments.count:
        fail(f"{len(detected)} DT faults in {arguments.faults}, {arguments.count} wanted")
    draw = random.Random(arguments.seed)
    selected = []
    if arguments.select_count:
        cells = selected_cells(Netlist(arguments.netlist), arguments.select_driver)
        selected = [fault for fault in detected if fault.site.rpartition("/")[0] in cells]
        if len(selected) < arguments.select_count:
            fail(f"{len(selected)} DT faults on the {len(cells)} cells that {arguments.select_driver} selects, "
                 f"{arguments.select_count} wanted")
        selected = draw.sample(selected, arguments.select_count)
        print(f"faults: {len(selected)} drawn on the {len(cells)} cells that {arguments.select_driver} selects")
    others = [fault for fault in detected if fault not in selected]
    chosen = selected + draw.sample(others, arguments.count - len(selected))
    chosen.sort(key=lambda fault: fault.pattern)
    print(f"faults: {len(faults)} listed, {len(detected)} DT"
          + (f" at sites matching {arguments.sites}" if arguments.sites else "")
          + f", {len(chosen)} drawn with seed {arguments.seed}")

    # planted copy
    netlist = Netlist(arguments.netlist)
    for select, fault in enumerate(chosen, 1):
        fault.select = select
    plant(netlist, outputs, widths, chosen)
    netlist.write(arguments.planted,
                  "// Generated by scripts/plant_faults.py, not to be edited\n"
                  f"// {arguments.netlist} with {len(chosen)} stuck-at faults behind {SELECT}\n")

    # fault free, every pattern of the draw from its own setup
    subsets = ",".join(str(pattern) for pattern in sorted({fault.pattern for fault in chosen}))
    status, verdict, mismatches = simulate(arguments, os.path.join(arguments.work, "fault0"),
                                           [f"+subsets={subsets}", "+fault=0"])
    print(f"fault 0: {verdict}")
    for line in mismatches:
        print(f"  {line}")
    clean = status == 0 and verdict.startswith("PATTERNS PASS")

    # each fault on its first detecting pattern
    missed = []
    in_setup = 0
    for fault in chosen:
        work = os.path.join(arguments.work, f"fault{fault.select}")
        status, verdict, mismatches = simulate(arguments, work,
                                               [f"+first={fault.pattern}", f"+last={fault.pattern}",
                                                f"+fault={fault.select}"])
        caught = (status != 0 and re.match(r"PATTERNS FAIL \d+ patterns .*, [1-9]\d* mismatches,", verdict)
                  and any(line.startswith(f"MISMATCH pattern {fault.pattern} ") for line in mismatches))
        count = re.search(r", (\d+) mismatches,", verdict)
        result = f"caught, {count.group(1)} mismatches" if caught else "NOT CAUGHT"
        if mismatches:
            result += f", first {mismatches[0][9:]}"

        # A fault that keeps pwr_ack low fails the setup, ahead of any
        # pattern. The tester rejects the part there, so it counts as caught.
        if not caught and status != 0 and verdict.startswith("PATTERNS FAIL pwr_ack not high"):
            caught = True
            result = "caught in the setup, pwr_ack never rose"
            in_setup += 1
        group = f"{fault.group}, selected by {arguments.select_driver}" if fault in selected else fault.group
        print(f"fault {fault.select:2d}: {fault.id} {fault.site} {fault.stuck} ({group}) "
              f"pattern {fault.pattern}: {result}" + ("" if caught else f"; {verdict}"))
        if not caught:
            missed.append(fault)

    if missed or not clean:
        problems = []
        if not clean:
            problems.append("the fault-free run did not pass")
        if missed:
            problems.append("uncaught: " + ", ".join(f"{fault.id} {fault.site} {fault.stuck}" for fault in missed))
        fail(f"{len(chosen) - len(missed)} of {len(chosen)} planted faults caught; " + "; ".join(problems))
    print(f"FAULTS PASS {len(chosen)} of {len(chosen)} planted faults caught on their first detecting pattern"
          + (f" ({in_setup} of them in the setup)" if in_setup else "")
          + f", the same patterns pass fault free (seed {arguments.seed})")


if __name__ == "__main__":
    main()
