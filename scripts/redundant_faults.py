#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# redundant_faults.py  Causes, sample and proof tally of redundant faults
# -----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import math
import os
import random
import re
import sys

HELD_PORTS = ["scan_en=0", "pwr_req=1", "hresetn=1"]

# Reachable values of a cell's inputs come from a fan-in cone of at most this
# many free nets and this many levels. A fault that passes its cell is then
# followed through a fan-out window of a few cells.
CONE_LEAVES = 14
CONE_LEVELS = 6
WINDOW_LEVELS = 4
WINDOW_CELLS = 24
WINDOW_LEAVES = 18

CAUSES = [
    ("joined", "the pin shares its net with another input of the cell, which masks it"),
    ("reconvergent", "no reachable value of the inputs of its cell or fan-out window lets the fault out, "
                     "ties and holds free"),
    ("tied", "as reconvergent, but only with the values of tie cells"),
    ("held", "as reconvergent, but only with the test constraints held"),
    ("unused", "the fault reaches only outputs of its cell that drive nothing"),
    ("other", "not explained within the cone and window"),
]
LEVELS = ["reconvergent", "tied", "held", "unused"]

NAME = r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + NAME + r"|\{[^}]*\})?\s*\)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def fail(message):
    print(f"REDUNDANT FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def vt_free(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.next_state = None
        self.state_names = []

    def table(self, pin):
        return self.functions[pin]

    def tie(self):
        return not self.inputs and len(self.outputs) == 1 and isinstance(self.functions.get(self.outputs[0]), int)


def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", expression)


def parse_function(expression, inputs):
    """Truth table of a Liberty function, bit r for input row r"""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for index, pin in enumerate(inputs):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks[pin] = mask
    items = tokens(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        item = take()
        if item == "!":
            value = full ^ primary()
        elif item == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
        elif item == "0":
            value = 0
        elif item == "1":
            value = full
        elif item in masks:
            value = masks[item]
        else:
            raise ValueError(f"{item} in {expression}")
        while peek() == "'":
            take()
            value = full ^ value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    value = either()
    if peek() is not None:
        raise ValueError(expression)
    return value


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        depth = 0
        group_depth = 0
        pending = {}
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    pending = {}
                elif cell is not None:
                    match = re.match(r"\s*(pin|bus|pg_pin|ff|latch|statetable)\s*\(\s*\"?([A-Za-z0-9_, ]+?)\"?\s*\)", line)
                    if match and depth == 2:
                        group = (match.group(1), match.group(2))
                        group_depth = depth
                        if group[0] in ("bus", "ff", "latch", "statetable"):
                            cell.sequential = True
                        if group[0] == "ff":
                            cell.state_names = [name.strip() for name in group[1].split(",")]
                    elif depth == 2:
                        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                        if match:
                            cell.area = float(match.group(1))
                    elif group and group[0] == "pin" and depth == group_depth + 1:
                        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                        if match:
                            pending.setdefault(group[1], {})["direction"] = match.group(1)
                        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                        if match:
                            pending.setdefault(group[1], {})["function"] = match.group(1)
                    elif group and group[0] == "ff" and depth == group_depth + 1:
                        match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
                        if match:
                            cell.next_state = match.group(1)
                depth += line.count("{") - line.count("}")
                if group and depth <= group_depth:
                    group = None
                if cell is not None and depth <= 1:
                    finish_cell(cell, pending)
                    cell = None
    if not cells:
        fail("no cells read from the Liberty files")
    return cells


def finish_cell(cell, pending):
    cell.inputs = [pin for pin, item in pending.items() if item.get("direction") == "input"]
    cell.outputs = [pin for pin, item in pending.items() if item.get("direction") == "output"]
    for pin in cell.outputs:
        function = pending[pin].get("function")
        if function is None or cell.sequential:
            cell.sequential = True
            cell.functions[pin] = function
            continue
        try:
            cell.functions[pin] = parse_function(function, cell.inputs)
        except (ValueError, IndexError):
            fail(f"function of {cell.name}/{pin} not understood: {function}")


def held_output(cell, data_value, pin):
    """Output of a flop whose D captured the given value"""
    if cell.next_state is None or cell.functions.get(pin) is None or len(cell.state_names) != 2:
        fail(f"{cell.name}: no next_state, state pair or output function to hold")
    table = parse_function(cell.next_state, cell.inputs)
    others = [name for name in cell.inputs if name != "D"]
    for name in others:
        index = cell.inputs.index(name)
        rows = 1 << len(cell.inputs)
        if any((table >> row & 1) != (table >> (row ^ 1 << index) & 1) for row in range(rows)):
            fail(f"{cell.name}: next state depends on {name}, not on D alone")
    state = table >> (data_value << cell.inputs.index("D")) & 1
    output = parse_function(cell.functions[pin], cell.state_names)
    return output >> (state | (1 - state) << 1) & 1


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master, start, end, pins):
        self.name = name
        self.master = master
        self.start = start
        self.end = end
        self.pins = pins


class Netlist:
    def __init__(self, path, cells, top):
        with open(path) as text:
            self.text = text.read()
        head = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", self.text, re.M | re.S)
        if not head:
            fail(f"{path}: no module {top}")
        self.body_start = head.end()
        self.body_end = self.text.find("endmodule", self.body_start)
        body = self.text[self.body_start:self.body_end]
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                                 body, re.M):
            if match.group(2):
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                for bit in range(low, high + 1):
                    self.ports[f"{match.group(4)}[{bit}]"] = match.group(1)
            else:
                self.ports[match.group(4)] = match.group(1)
        self.instances = {}
        self.bus_nets = set()
        self.spelling = {}
        statement = re.compile(r"^ *([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                               re.M | re.S)
        spans = []
        for match in statement.finditer(self.text, self.body_start, self.body_end):
            master = match.group(1)
            if master in ("input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                net = connection.group(2)
                if net is None:
                    continue
                if net.startswith("{"):
                    pins[connection.group(1)] = None
                    self.bus_nets.update(plain(item) for item in re.findall(NAME, net[1:-1]))
                else:
                    pins[connection.group(1)] = plain(net)
                    self.spelling.setdefault(plain(net), net.strip())
            name = plain(match.group(2))
            self.instances[name] = Instance(name, master, match.start(), match.end(), pins)
            spans.append((match.start() - self.body_start, match.end() - self.body_start))
        if not self.instances:
            fail(f"{path}: no instances")

        # Every statement must be read: an assign or a lost instance would hide a load.
        rest = []
        last = 0
        for start, end in spans:
            rest.append(body[last:start])
            last = end
        rest.append(body[last:])
        rest = re.sub(r"//[^\n]*", "", "".join(rest))
        rest = re.sub(r"\b(input|output|wire|inout)\b[^;]*;", "", rest)
        if rest.strip():
            fail(f"{path}: statement not read: {rest.strip()[:80]}")

        unknown = sorted({instance.master for instance in self.instances.values() if instance.master not in cells})
        if unknown:
            fail(f"{path}: masters without a Liberty cell: {' '.join(unknown[:8])}")
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.order = self.topological()
        self.position = {instance.name: index for index, instance in enumerate(self.order)}

    def combinational(self, instance):
        return not self.cells[instance.master].sequential

    def spell(self, net):
        if net in self.spelling:
            return self.spelling[net] + " "
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else "\\" + net + " "

    def used(self, instance, pin):
        net = instance.pins.get(pin)
        return net is not None and (net in self.loads or net in self.ports or net in self.bus_nets)

    def topological(self):
        pending = {}
        waiting = {}
        ready = []
        for instance in self.instances.values():
            if not self.combinational(instance):
                continue
            count = 0
            for pin in self.cells[instance.master].inputs:
                driver = self.drivers.get(instance.pins.get(pin))
                if driver is not None and self.combinational(driver[0]):
                    count += 1
                    waiting.setdefault(driver[0].name, []).append(instance)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for load in waiting.get(instance.name, []):
                pending[load.name] -= 1
                if pending[load.name] == 0:
                    ready.append(load)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} cells in combinational loops")
        return order


def propagate(netlist, seeds):
    """Nets that three-valued simulation finds constant from the given nets"""
    values = dict(seeds)
    for instance in netlist.order:
        cell = netlist.cells[instance.master]
        known = 0
        unknown = []
        for index, pin in enumerate(cell.inputs):
            value = values.get(instance.pins.get(pin))
            if value is None:
                unknown.append(index)
            elif value:
                known |= 1 << index
        if len(unknown) > 10:
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            table = cell.table(pin)
            seen = set()
            for combination in range(1 << len(unknown)):
                row = known
                for bit, index in enumerate(unknown):
                    if combination >> bit & 1:
                        row |= 1 << index
                seen.add(table >> row & 1)
                if len(seen) == 2:
                    break
            if len(seen) == 1:
                values[net] = seen.pop()
    return values


# -----------------------------------------------------------------------------
# Fault list and test mode
# -----------------------------------------------------------------------------

class Fault:
    def __init__(self, fields):
        self.id = int(fields[1])
        self.site = fields[2]
        self.stuck = 0 if fields[3] == "sa0" else 1
        self.kind = fields[4]
        self.group = fields[5]
        self.members = int(fields[7])
        self.instance, _, self.pin = self.site.rpartition("/")

    def line(self):
        return f"{self.id} {self.site} sa{self.stuck} {self.kind} {self.group}"


def read_faults(path):
    faults = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if (fields[0] != "fault" or len(fields) != 8 or fields[3] not in ("sa0", "sa1")
                    or not fields[1].isdigit() or not fields[7].isdigit()):
                fail(f"{path} line {number} not understood: {line.strip()}")
            faults.append(Fault(fields))
    if not faults:
        fail(f"{path} lists no faults")
    return faults


def read_held_flops(coverage, test_modes):
    """Listed controller flops that the coverage report proves, with their D values"""
    listed = {}
    for path in test_modes:
        with open(path) as text:
            for line in text:
                fields = line.split("#")[0].split()
                if len(fields) == 2 and fields[1] in ("0", "1"):
                    listed[fields[0]] = int(fields[1])
    if not listed:
        fail(f"{' '.join(test_modes)} list no flops")

    # A listed name may end in '*', for every flop it starts.
    held = {}
    unproven = []
    matched = set()
    section = False
    with open(coverage) as text:
        for line in text:
            if re.match(r"\d+\. ", line):
                section = line.startswith("2. Non-scan flops")
                continue
            fields = line.split()
            if not section or len(fields) < 3 or fields[0] == "flop":
                continue
            for name, value in listed.items():
                if fields[0] == name or (name.endswith("*") and fields[0].startswith(name[:-1])):
                    matched.add(name)
                    if fields[2] == "proven":
                        if fields[1] != str(value):
                            fail(f"{coverage} holds {fields[0]} at {fields[1]}, the test mode at {value}")
                        held[fields[0]] = value
                    elif fields[2] == "not":
                        unproven.append(fields[0])
                    else:
                        fail(f"{coverage}: non-scan flop line not understood: {line.strip()}")
                    break
    missing = sorted(set(listed) - matched)
    if missing:
        fail(f"{coverage} gives no result for {' '.join(missing)}")
    return held, unproven


def held_constants(netlist, held, ports):
    """Seed nets of the test constraints: held ports and the outputs of held flops"""
    seeds = {}
    for port, value in ports.items():
        if port not in netlist.ports or netlist.ports[port] != "input":
            fail(f"held port {port} is no input of the netlist")
        seeds[port] = value
    for name, value in held.items():
        instance = netlist.instances.get(name)
        if instance is None:
            fail(f"held flop {name} not in the netlist")
        cell = netlist.cells[instance.master]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                seeds[net] = held_output(cell, value, pin)
    return seeds


def check_held(netlist, held, constants):
    """Each held flop's D must come out at its value under the constraints"""
    for name, value in sorted(held.items()):
        net = netlist.instances[name].pins.get("D")
        if constants.get(net) != value:
            fail(f"held flop {name}: D is {constants.get(net, 'not constant')} under the test constraints, "
                 f"listed {value}")


# -----------------------------------------------------------------------------
# Cone of a cell
# -----------------------------------------------------------------------------

def input_nets(netlist, instance):
    return list(dict.fromkeys(instance.pins[pin] for pin in netlist.cells[instance.master].inputs))


class Cone:
    """Reachable values of a set of nets, from a bounded fan-in cone"""

    def __init__(self, netlist, constants, nets, expand, ties, limit=CONE_LEAVES):
        self.netlist = netlist
        self.constants = constants
        self.ties = ties
        self.limit = limit
        self.leaves = [net for net in nets if net not in constants]
        self.inner = {}
        if expand:
            self.grow(nets)
        rows = 1 << len(self.leaves)
        self.full = (1 << rows) - 1
        self.values = {}
        for index, net in enumerate(self.leaves):
            step = 1 << index
            mask = ((1 << step) - 1) << step
            length = 2 * step
            while length < rows:
                mask |= mask << length
                length *= 2
            self.values[net] = mask

    def grow(self, nets):
        queue = [(net, 0) for net in self.leaves]
        known = set(nets)
        while queue:
            net, level = queue.pop(0)
            if level >= CONE_LEVELS or net not in self.leaves:
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None or not self.netlist.combinational(driver[0]):
                continue
            instance, pin = driver
            cell = self.netlist.cells[instance.master]
            if cell.tie() and not self.ties:
                continue
            inputs = [instance.pins.get(name) for name in cell.inputs]
            if None in inputs:
                continue
            new = [item for item in dict.fromkeys(inputs) if item not in known and item not in self.constants]
            if len(self.leaves) - 1 + len(new) > self.limit:
                continue
            self.leaves.remove(net)
            self.inner[net] = (cell, pin, inputs)
            for item in new:
                known.add(item)
                self.leaves.append(item)
                queue.append((item, level + 1))
            known.update(inputs)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.constants:
            return self.full if self.constants[net] else 0
        cell, pin, inputs = self.inner[net]
        result = evaluate(cell.table(pin), [self.value(item) for item in inputs], self.full)
        self.values[net] = result
        return result


def evaluate(table, masks, full):
    """Output mask of a truth table whose inputs take the given masks"""
    memo = {}

    # Shannon expansion on the last input, with equal cofactors shared
    def expand(part, count):
        if part == 0:
            return 0
        if part == (1 << (1 << count)) - 1:
            return full
        if (part, count) in memo:
            return memo[(part, count)]
        half = 1 << (count - 1)
        mask = masks[count - 1]
        result = (mask & expand(part >> half, count - 1)) | ((full ^ mask) & expand(part & ((1 << half) - 1), count - 1))
        memo[(part, count)] = result
        return result

    return expand(table, len(masks))


# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------

class Classifier:
    def __init__(self, netlist, ties, held):
        self.netlist = netlist
        self.modes = {"reconvergent": ({}, False), "tied": (ties, True), "held": (held, True)}

    def cone(self, instance, level, expand=True):
        constants, ties = self.modes["held" if level == "unused" else level]
        return Cone(self.netlist, constants, input_nets(self.netlist, instance), expand, ties)

    def masked(self, cone, instance, pins, stuck, used_only):
        """True when forcing the pins changes no output on any reachable row"""
        cell = self.netlist.cells[instance.master]
        full = cone.full
        masks = [cone.value(instance.pins[name]) for name in cell.inputs]
        faulty = [(full if stuck else 0) if name in pins else mask for name, mask in zip(cell.inputs, masks)]
        for output in cell.outputs:
            if used_only and not self.netlist.used(instance, output):
                continue
            if evaluate(cell.table(output), masks, full) != evaluate(cell.table(output), faulty, full):
                return False
        return True

    def gate_level(self, instance, pins, stuck):
        for level in LEVELS:
            if self.masked(self.cone(instance, level), instance, pins, stuck, level == "unused"):
                return level
        return None

    def window(self, forced, stuck):
        """Level at which a fan-out window from the forced pins lets no change out"""
        for level in ("reconvergent", "held"):
            constants, ties = self.modes[level]
            cells = {instance.name: instance for instance in forced}
            frontier = list(cells.values())
            for depth in range(WINDOW_LEVELS):
                result = self.window_masked(cells, forced, stuck, constants, ties)
                if result is None:
                    break
                if result:
                    return level, len(cells)
                grown = {}
                for instance in frontier:
                    for pin in self.netlist.cells[instance.master].outputs:
                        for load, _ in self.netlist.loads.get(instance.pins.get(pin), []):
                            if self.netlist.combinational(load) and load.name not in cells:
                                grown[load.name] = load
                if not grown or len(cells) + len(grown) > WINDOW_CELLS:
                    break
                cells.update(grown)
                frontier = list(grown.values())
        return None, 0

    def window_masked(self, cells, forced, stuck, constants, ties):
        """True when every net that leaves the window keeps its value, None when too wide

        The window's inputs take their fault-free values. That holds as long as no
        net leaving the window changes, so the check is sound under reconvergence
        through cells outside it."""
        netlist = self.netlist
        members = sorted(cells.values(), key=lambda instance: netlist.position[instance.name])
        produced = set()
        for instance in members:
            for pin in netlist.cells[instance.master].outputs:
                if instance.pins.get(pin) is not None:
                    produced.add(instance.pins[pin])
        inputs = []
        for instance in members:
            for net in input_nets(netlist, instance):
                if net not in produced and net not in inputs and net not in constants:
                    inputs.append(net)
        if len(inputs) > WINDOW_LEAVES:
            return None
        cone = Cone(netlist, constants, inputs, True, ties, WINDOW_LEAVES)
        full = cone.full
        good = {}
        bad = {}
        for instance in members:
            cell = netlist.cells[instance.master]
            masks = [good[net] if net in good else cone.value(net)
                     for net in (instance.pins[pin] for pin in cell.inputs)]
            faulty = []
            for pin, mask in zip(cell.inputs, masks):
                net = instance.pins[pin]
                if pin in forced.get(instance, []):
                    faulty.append(full if stuck else 0)
                else:
                    faulty.append(bad.get(net, mask))
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    good[net] = evaluate(cell.table(pin), masks, full)
                    bad[net] = evaluate(cell.table(pin), faulty, full)
        for net in produced:
            leaves = net in netlist.ports or net in netlist.bus_nets or any(
                load.name not in cells for load, _ in netlist.loads.get(net, []))
            if leaves and good[net] != bad[net]:
                return False
        return True

    def branch(self, instance, pin, stuck):
        if not self.netlist.combinational(instance):
            return "other", "register, clock-gate or macro pin"
        cell = self.netlist.cells[instance.master]
        net = instance.pins.get(pin)
        joined = [name for name in cell.inputs if name != pin and instance.pins.get(name) == net]
        alone = Cone(self.netlist, {}, input_nets(self.netlist, instance), False, False)
        if joined and self.masked(alone, instance, [pin], stuck, False):
            return "joined", f"{instance.name}/" + "=".join([pin] + joined)
        level = self.gate_level(instance, [pin], stuck)
        if level:
            return level, f"{instance.name}/{pin}"
        level, size = self.window({instance: [pin]}, stuck)
        if level:
            return level, f"window of {size} cells"
        return "other", "passes its window"

    def stem(self, net, stuck):
        """A stuck net: masked when every load masks it, taken in any order"""
        if net in self.netlist.bus_nets or self.netlist.ports.get(net) == "output":
            return "other", "observed at a port or macro bus"
        loads = self.netlist.loads.get(net, [])
        if not loads:
            return "other", "no load"
        if len(loads) == 1:
            return self.branch(loads[0][0], loads[0][1], stuck)
        by_instance = {}
        for instance, pin in loads:
            by_instance.setdefault(instance.name, (instance, []))[1].append(pin)
        worst = 0
        for instance, pins in by_instance.values():
            if not self.netlist.combinational(instance):
                return "other", "observed at a register or macro"
            level = self.gate_level(instance, pins, stuck)
            if level is None:
                break
            worst = max(worst, LEVELS.index(level))
        else:
            return LEVELS[worst], f"{len(by_instance)} loads of {net}"
        level, size = self.window(dict(by_instance.values()), stuck)
        if level:
            return level, f"window of {size} cells"
        return "other", "passes its window"

    def classify(self, fault):
        if fault.instance == "":
            if self.netlist.ports.get(fault.site) == "input":
                return self.stem(fault.site, fault.stuck)
            return "other", "port"
        instance = self.netlist.instances.get(fault.instance)
        if instance is None:
            fail(f"fault {fault.id}: no instance {fault.instance}")
        if not self.netlist.combinational(instance):
            return "other", "register, clock-gate or macro pin"
        cell = self.netlist.cells[instance.master]
        if fault.pin in cell.inputs:
            return self.branch(instance, fault.pin, fault.stuck)
        if fault.pin not in cell.outputs or instance.pins.get(fault.pin) is None:
            fail(f"fault {fault.id}: {fault.site} is no connected pin")

        # an output that no reachable row moves off the stuck value
        for level in LEVELS[:3]:
            cone = self.cone(instance, level)
            masks = [cone.value(instance.pins[name]) for name in cell.inputs]
            if evaluate(cell.table(fault.pin), masks, cone.full) == (cone.full if fault.stuck else 0):
                return level, f"{fault.site} constant"
        return self.stem(instance.pins[fault.pin], fault.stuck)


# -----------------------------------------------------------------------------
# Joined inputs and the single cell for them
# -----------------------------------------------------------------------------

def support(table, count):
    needed = []
    for index in range(count):
        for row in range(1 << count):
            if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                needed.append(index)
                break
    return needed


def permuted(table, order):
    """Table over the given inputs in the given order, any others at 0"""
    result = 0
    for row in range(1 << len(order)):
        source = 0
        for index, variable in enumerate(order):
            if row >> index & 1:
                source |= 1 << variable
        if table >> source & 1:
            result |= 1 << row
    return result


def signature(table, count):
    rows = 1 << count
    ones = bin(table).count("1")
    cofactors = sorted(sum(1 for row in range(rows) if row >> index & 1 and table >> row & 1)
                       for index in range(count))
    return ones, tuple(cofactors)


def merged_function(cell, instance, output):
    """Truth table of one output over the cell's distinct input nets"""
    nets = list(dict.fromkeys(instance.pins[pin] for pin in cell.inputs))
    table = 0
    for row in range(1 << len(nets)):
        source = 0
        for index, pin in enumerate(cell.inputs):
            if row >> nets.index(instance.pins[pin]) & 1:
                source |= 1 << index
        if cell.table(output) >> source & 1:
            table |= 1 << row
    return table, len(nets)


def single_cells(cells):
    """Combinational one-output cells by Vt suffix, input count and signature"""
    index = {}
    for cell in cells.values():
        if cell.sequential or len(cell.outputs) != 1 or not cell.inputs:
            continue
        suffix = cell.name.rsplit("_", 1)[-1]
        key = (suffix, len(cell.inputs), signature(cell.table(cell.outputs[0]), len(cell.inputs)))
        index.setdefault(key, []).append(cell)
    return index


def replacement(cells, index, suffix, table, count, cache):
    """Smallest cell of the same Vt with this function, or a plain wire"""
    key = (suffix, table, count)
    if key in cache:
        return cache[key]
    needed = support(table, count)
    if len(needed) < count:
        table = permuted(table, needed)
        count = len(needed)
    result = None
    if count == 0:
        ties = [item for item in cells.values() if item.tie() and item.name.endswith(suffix)]
        result = ("TIE", min(item.area for item in ties)) if ties else None
    elif count == 1 and table == 0b10:
        result = ("wire", 0.0)
    else:
        for candidate in sorted(index.get((suffix, count, signature(table, count)), []),
                                key=lambda item: item.area):
            other = candidate.table(candidate.outputs[0])
            if any(permuted(other, order) == table for order in itertools.permutations(range(count))):
                result = (vt_free(candidate.name), candidate.area)
                break
    cache[key] = result
    return result


def joined_census(netlist, cells):
    """Combinational cells with two or more inputs on one net, and their single cells"""
    index = single_cells(cells)
    cache = {}
    groups = {}
    spares = 0
    for instance in netlist.instances.values():
        if not netlist.combinational(instance):
            continue
        cell = cells[instance.master]
        nets = [instance.pins.get(pin) for pin in cell.inputs]
        if None in nets or len(set(nets)) == len(nets):
            continue

        # Unused spares have every input on a tie net.
        if all(net in netlist.drivers and cells[netlist.drivers[net][0].master].tie() for net in nets):
            spares += 1
            continue
        suffix = cell.name.rsplit("_", 1)[-1]
        parts = []
        area = 0.0
        for output in cell.outputs:
            if not netlist.used(instance, output):
                continue
            table, count = merged_function(cell, instance, output)
            single = replacement(cells, index, suffix, table, count, cache)
            if single is None:
                parts = None
                break
            parts.append(single[0])
            area += single[1]
        pattern = ",".join("=".join(pin for pin in cell.inputs if instance.pins[pin] == net)
                           for net in dict.fromkeys(nets) if nets.count(net) > 1)
        single_name = "+".join(parts) if parts else ("none" if parts is None else "open")
        key = (vt_free(instance.master), pattern, single_name)
        item = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
        item[0] += 1
        item[1] += cell.area
        item[2] += area if parts is not None else cell.area
        item[3] += max(0.0, cell.area - area) if parts is not None else 0.0
    return groups, spares


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def coverage_counts(path):
    """all, DT+DI and UT of the design without spares, and its redundant count"""
    counts = None
    redundant = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if line.startswith("design without spares") and counts is None:
                counts = tuple(int(item) for item in fields[3:6])
            if fields[:1] == ["UT_REDUNDANT"] and redundant is None and len(fields) == 6:
                redundant = [int(item) for item in fields[1:]]
    if counts is None or redundant is None:
        fail(f"{path}: no design line or UT_REDUNDANT row")
    return counts, redundant[0] + redundant[1] + redundant[2]


def table_text(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def setup(arguments):
    cells = read_liberty(arguments.libs)
    netlist = Netlist(arguments.netlist, cells, arguments.top)
    if arguments.coverage:
        held, unproven = read_held_flops(arguments.coverage, arguments.test_mode)
    else:
        held, unproven = {}, []
    seeds = held_constants(netlist, held, arguments.hold)
    constants = propagate(netlist, seeds)
    check_held(netlist, held, constants)
    return cells, netlist, held, unproven, constants


def report(arguments):
    cells, netlist, held, unproven, constants = setup(arguments)
    faults = read_faults(arguments.faults)
    redundant = [fault for fault in faults if fault.kind == "UT_REDUNDANT"]
    if not redundant:
        fail(f"{arguments.faults} has no UT_REDUNDANT fault")
    classifier = Classifier(netlist, propagate(netlist, {}), constants)

    by_type = {}
    by_cause = {key: [0, 0] for key, _ in CAUSES}
    details = {}
    causes = []
    for fault in redundant:
        cause, detail = classifier.classify(fault)
        causes.append((fault, cause, detail))
        master = "port" if fault.instance not in netlist.instances else vt_free(netlist.instances[fault.instance].master)
        row = by_type.setdefault(master, {key: 0 for key, _ in CAUSES})
        row[cause] += 1
        by_cause[cause][0] += 1
        by_cause[cause][1] += fault.members
        if cause == "other":
            details[detail] = details.get(detail, 0) + 1
    moved = sum(1 for fault, cause, detail in causes
                if cause != "other" and not detail.startswith(fault.site) and "loads of" not in detail
                and not detail.startswith("window"))
    windows = sum(1 for fault, cause, detail in causes if detail.startswith("window"))

    groups, spares = joined_census(netlist, cells)
    counted = [instance for instance in netlist.instances.values() if not NOT_COUNTED.match(instance.master)
               and not cells[instance.master].name.startswith("fakeram")]
    design_area = sum(cells[instance.master].area for instance in counted)

    lines = [f"Redundant faults of {arguments.netlist}",
             f"fault list {arguments.faults}",
             f"UT_REDUNDANT collapsed faults  {len(redundant)}",
             f"held ports                     {' '.join(f'{port}={value}' for port, value in arguments.hold.items())}",
             f"held controller flops          {len(held)} tied, free: {' '.join(unproven) or 'none'}",
             f"constant nets                  {len(constants)} under the test constraints",
             f"reachability cone              {CONE_LEAVES} free nets, {CONE_LEVELS} levels",
             "", "Causes", ""]
    rows = [(key, by_cause[key][0], by_cause[key][1], f"{100.0 * by_cause[key][0] / len(redundant):.1f}%")
            for key, _ in CAUSES]
    rows.append(("total", len(redundant), sum(item[1] for item in by_cause.values()), "100.0%"))
    lines.append(table_text(["cause", "collapsed", "members", "share"], rows, [12, 9, 7, 6]))
    lines += [""] + [f"{key:12s}  {text}" for key, text in CAUSES]
    lines += ["", "Other, by kind", ""]
    lines += [f"{detail:36s} {count}" for detail, count in sorted(details.items())]
    lines += ["", f"causes found at the single load of a stuck output  {moved}",
              f"causes found in a fan-out window                   {windows}"]

    lines += ["", "By cell type", ""]
    rows = []
    for master, row in sorted(by_type.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        rows.append((master,) + tuple(row[key] for key, _ in CAUSES) + (sum(row.values()),))
    lines.append(table_text(["cell"] + [key for key, _ in CAUSES] + ["total"], rows, [12] + [12] * 6 + [7]))

    lines += ["", "Cells with joined inputs, whole netlist", ""]
    rows = []
    count = area = single_area = saving = missing = 0
    for (master, pattern, single), item in sorted(groups.items(), key=lambda entry: (-entry[1][0], entry[0])):
        rows.append((master, pattern, item[0], f"{item[1]:.3f}", single, f"{item[2]:.3f}", f"{item[3]:.3f}"))
        count += item[0]
        area += item[1]
        single_area += item[2]
        saving += item[3]
        missing += item[0] if single == "none" else 0
    rows.append(("total", "", count, f"{area:.3f}", "", f"{single_area:.3f}", f"{saving:.3f}"))
    lines.append(table_text(["cell", "joined", "cells", "area um2", "single cell", "area um2", "saving"], rows,
                            [12, 17, 6, 9, 16, 9, 7]))
    lines += ["",
              f"joined-input cells          {count} of {len(netlist.instances)} instances"
              f" ({spares} unused spares with every input tied left out)",
              f"their area                  {area:.3f} um2 ({100.0 * area / design_area:.2f}% of {design_area:.1f} um2)",
              f"as single cells             {single_area:.3f} um2, "
              f"{missing} cells with no single cell of their function kept at their own area",
              f"recoverable                 {saving:.3f} um2 ({100.0 * saving / design_area:.3f}% of "
              f"{design_area:.1f} um2), counting only cells whose single cell is smaller",
              f"standard-cell area          {design_area:.3f} um2 without taps, fill, decap and macros"]
    if arguments.coverage:
        (all_faults, detected, untestable), design_redundant = coverage_counts(arguments.coverage)
        lines += ["", f"design without spares       all {all_faults}, DT+DI {detected}, UT {untestable}, "
                  f"UT_REDUNDANT {design_redundant}, TC {100.0 * detected / (all_faults - untestable):.2f}%"]
    text = "\n".join(lines) + "\n"
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "redundant_report.txt"), "w") as out:
        out.write("# Generated by scripts/redundant_faults.py report, not to be edited\n" + text)
    with open(os.path.join(arguments.out, "redundant_causes.txt"), "w") as out:
        out.write("# Generated by scripts/redundant_faults.py report, not to be edited\n"
                  "# <id> <site> <stuck> <cell> <cause> <detail>\n")
        for fault, cause, detail in causes:
            master = netlist.instances[fault.instance].master if fault.instance in netlist.instances else "port"
            out.write(f"{fault.id} {fault.site} sa{fault.stuck} {vt_free(master)} {cause} {detail.replace(' ', '_')}\n")
    print(text, end="")
    if arguments.expect:
        check_expected(arguments.expect, causes)


def check_expected(path, causes):
    found = {(fault.site, fault.stuck): cause for fault, cause, _ in causes}
    wrong = 0
    count = 0
    with open(path) as text:
        for line in text:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 3 or fields[1] not in ("sa0", "sa1") or fields[2] not in dict(CAUSES):
                fail(f"{path}: line not understood: {line.strip()}")
            count += 1
            key = (fields[0], int(fields[1][2]))
            if found.get(key) != fields[2]:
                print(f"{fields[0]} {fields[1]} is {found.get(key, 'not UT_REDUNDANT')}, expected {fields[2]}")
                wrong += 1
    if wrong or not count:
        fail(f"{wrong} of {count} expected causes differ")
    print(f"REDUNDANT PASS {count} of {count} expected causes")


# -----------------------------------------------------------------------------
# Planting
# -----------------------------------------------------------------------------

class Editor:
    """Text edits of a netlist, applied from the end so offsets hold"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.edits = []
        self.declarations = []
        self.cells = []
        self.ties = 0

    def tie(self, net, value):
        name = f"redundant_tie_{self.ties}"
        self.ties += 1
        master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
        pin = "H" if value else "L"
        self.cells.append(f" {master} {name} (.{pin}({self.netlist.spell(net)}));")

    def wire(self, net):
        self.declarations.append(f" wire {net};")

    def repin(self, instance, pin, net):
        """Connect one pin of an instance to another net"""
        text = self.netlist.text[instance.start:instance.end]
        matches = [match for match in CONNECTION.finditer(text) if match.group(1) == pin]
        if len(matches) != 1 or matches[0].group(2) is None or matches[0].group(2).startswith("{"):
            fail(f"pin {instance.name}/{pin} not found once")
        match = matches[0]
        self.edits.append((instance.start + match.start(2), instance.start + match.end(2),
                           self.netlist.spell(net)))

    def remove(self, instance):
        self.edits.append((instance.start, instance.end, f"// {self.netlist.spell(instance.name)}held by a tie cell"))

    def write(self, path, header):
        text = self.netlist.text
        pieces = []
        last = len(text)
        for start, end, replace in sorted(self.edits, reverse=True):
            if end > last:
                fail("overlapping netlist edits")
            pieces.append(text[end:last])
            pieces.append(replace)
            last = start
        pieces.append(text[:last])
        body = "".join(reversed(pieces))
        position = body.find("endmodule", self.netlist.body_start)
        body = body[:position] + "\n".join(self.cells) + "\n" + body[position:]
        anchor = body.find("\n", body.find(";", self.netlist.body_start)) + 1
        declarations = "".join(line + "\n" for line in self.declarations)
        body = body[:anchor] + declarations + body[anchor:]
        with open(path, "w") as out:
            out.write(header + body)


def hold_flops(editor, netlist, held):
    for name, value in sorted(held.items()):
        instance = netlist.instances[name]
        cell = netlist.cells[instance.master]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None:
                editor.tie(net, held_output(cell, value, pin))
        editor.remove(instance)


def plant(editor, netlist, fault):
    """Disconnect the fault's pin from its net and tie it to the stuck value"""
    local = f"redundant_fault_{fault.id}"
    editor.wire(local)
    if fault.instance == "":
        if fault.site not in netlist.ports:
            fail(f"fault {fault.id}: {fault.site} is no port")
        if netlist.ports[fault.site] == "input":
            for instance, pin in netlist.loads.get(fault.site, []):
                editor.repin(instance, pin, local)
            editor.tie(local, fault.stuck)
        else:
            driver = netlist.drivers.get(fault.site)
            if driver is None:
                fail(f"fault {fault.id}: output {fault.site} has no driver")
            editor.repin(driver[0], driver[1], local)
            for instance, pin in netlist.loads.get(fault.site, []):
                editor.repin(instance, pin, local)
            editor.tie(fault.site, fault.stuck)
        return
    instance = netlist.instances.get(fault.instance)
    if instance is None:
        fail(f"fault {fault.id}: no instance {fault.instance}")
    if instance.pins.get(fault.pin) is None:
        fail(f"fault {fault.id}: pin {fault.pin} of {fault.instance} is not connected")
    cell = netlist.cells[instance.master]
    editor.repin(instance, fault.pin, local)
    if fault.pin in cell.outputs:
        editor.tie(instance.pins[fault.pin], fault.stuck)
    else:
        editor.tie(local, fault.stuck)


# -----------------------------------------------------------------------------
# Sample and proof inputs
# -----------------------------------------------------------------------------

def sample(arguments):
    faults = read_faults(arguments.faults)
    redundant = sorted((fault for fault in faults if fault.kind == "UT_REDUNDANT" and fault.group != "spare"),
                       key=lambda fault: fault.id)
    detected = sorted((fault for fault in faults if fault.kind == "DT" and fault.group == "other"),
                      key=lambda fault: fault.id)
    population = "UT_REDUNDANT faults outside the spares"
    if arguments.cause:
        if not arguments.causes or not os.path.isfile(arguments.causes):
            fail(f"a draw by cause needs the causes file of the report, {arguments.causes or 'none given'}")
        wanted = set()
        with open(arguments.causes) as text:
            for line in text:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[4] == arguments.cause:
                    wanted.add(int(fields[0]))
        redundant = [fault for fault in redundant if fault.id in wanted]
        population += f" of cause {arguments.cause}"
    if not redundant:
        fail(f"no {population} to draw from")
    if len(redundant) < arguments.count and not arguments.cause:
        fail(f"{len(redundant)} {population}, {arguments.count} wanted")
    if len(detected) < arguments.controls:
        fail(f"{len(detected)} DT faults for {arguments.controls} controls")
    generator = random.Random(arguments.seed)
    chosen = generator.sample(redundant, min(arguments.count, len(redundant)))
    controls = generator.sample(detected, arguments.controls)

    # the same pin at its other value, where that fault was detected
    by_site = {(fault.site, fault.stuck): fault for fault in faults}
    for fault in chosen:
        twin = by_site.get((fault.site, 1 - fault.stuck))
        if twin is not None and twin.kind == "DT":
            if twin not in controls:
                controls.append(twin)
            break

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "sample.txt"), "w") as out:
        out.write("# Generated by scripts/redundant_faults.py sample, not to be edited\n"
                  f"# {len(chosen)} of {len(redundant)} {population} of {arguments.faults}, seed {arguments.seed},"
                  f" and {len(controls)} DT controls\n"
                  "# <role> <id> <site> <stuck> <class> <group>\n")
        for fault in chosen:
            out.write(f"sample {fault.line()}\n")
        for fault in controls:
            out.write(f"control {fault.line()}\n")

    # golden and planted copies, each with the held flops tied alike
    cells, netlist, held, _, _ = setup(arguments)
    os.makedirs(os.path.join(arguments.out, "in"), exist_ok=True)
    editor = Editor(netlist)
    hold_flops(editor, netlist, held)
    editor.write(os.path.join(arguments.out, "in", "golden.v"),
                 f"// Generated by scripts/redundant_faults.py sample, not to be edited\n"
                 f"// {arguments.netlist} with {len(held)} controller flops held by tie cells\n")

    # No copy is written for a fault on a held flop, so its proof ends in error.
    for fault in chosen + controls:
        if fault.instance in held:
            print(f"sample: fault {fault.id} lies on held flop {fault.instance}, not planted")
            continue
        editor = Editor(netlist)
        hold_flops(editor, netlist, held)
        plant(editor, netlist, fault)
        editor.write(os.path.join(arguments.out, "in", f"fault_{fault.id}.v"),
                     f"// Generated by scripts/redundant_faults.py sample, not to be edited\n"
                     f"// {arguments.netlist} with {len(held)} controller flops held and fault {fault.line()}\n")
    print(f"sample: {len(chosen)} of {len(redundant)} {population}, seed {arguments.seed}, "
          f"{len(controls)} DT controls, {len(held)} controller flops held")


# -----------------------------------------------------------------------------
# Tally
# -----------------------------------------------------------------------------

def upper_bound(misses, count, confidence=0.95):
    """One-sided Clopper-Pearson upper bound of a share"""
    if misses >= count:
        return 1.0
    low, high = misses / count, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        tail = sum(math.comb(count, k) * middle ** k * (1 - middle) ** (count - k) for k in range(misses + 1))
        if tail > 1 - confidence:
            low = middle
        else:
            high = middle
    return high


OUTCOMES = {"0": "proven", "1": "refuted", "2": "undecided"}


def tally(arguments):
    entries = []
    population = None
    path = os.path.join(arguments.out, "sample.txt")
    if not os.path.isfile(path):
        fail(f"{path} missing")
    with open(path) as text:
        for line in text:
            match = re.match(r"# \d+ of (\d+) ", line)
            if match:
                population = int(match.group(1))
            if line.strip() and not line.startswith("#"):
                entries.append(line.split())
    if not entries or population is None:
        fail(f"{path} has no draw")

    results = {}
    for entry in entries:
        path = os.path.join(arguments.out, "results", f"{entry[1]}.txt")
        if not os.path.isfile(path):
            results[entry[1]] = ("error", "none", "-")
            continue
        fields = dict(item.split("=", 1) for item in open(path).read().split())
        status = fields.get("exit", "")
        outcome = OUTCOMES.get(status, "error")
        if outcome == "proven" and not fields.get("verdict", "").startswith("EQUIVALENT"):
            outcome = "error"
        seconds = fields.get("seconds", "-")
        results[entry[1]] = (outcome, status, f"{float(seconds):.1f}" if seconds != "-" else "-")

    samples = [entry for entry in entries if entry[0] == "sample"]
    controls = [entry for entry in entries if entry[0] == "control"]
    counts = {key: sum(1 for entry in samples if results[entry[1]][0] == key)
              for key in ("proven", "refuted", "undecided", "error")}
    misses = len(samples) - counts["proven"]
    controls_refuted = sum(1 for entry in controls if results[entry[1]][0] == "refuted")
    times = [float(results[entry[1]][2]) for entry in entries if results[entry[1]][2] != "-"]

    lines = ["# Generated by scripts/redundant_faults.py tally, not to be edited", ""]
    lines.append(table_text(["role", "id", "site", "stuck", "outcome", "exit", "s"],
                            [(entry[0], entry[1], entry[2], entry[3]) + results[entry[1]] for entry in entries],
                            [7, 7, 48, 5, 9, 4, 6]))
    lines += ["",
              f"sample          {len(samples)} of {population} UT_REDUNDANT faults",
              f"proven          {counts['proven']}",
              f"refuted         {counts['refuted']}",
              f"undecided       {counts['undecided']}",
              f"error           {counts['error']}",
              f"controls        {len(controls)} DT faults, {controls_refuted} refuted",
              f"proof time      {min(times, default=0):.1f} to {max(times, default=0):.1f} s a proof, "
              f"{sum(times):.0f} s in all"]
    if arguments.coverage:
        (all_faults, detected, untestable), design_redundant = coverage_counts(arguments.coverage)
        share = misses / len(samples)
        bound = upper_bound(misses, len(samples))

        def coverage(moved):
            return 100.0 * detected / (all_faults - untestable + moved)

        lines += ["",
                  f"{'TC as reported':52s}{coverage(0):.2f}%",
                  f"{'TC, the unproven of the sample as not detected':52s}{coverage(misses):.2f}%"]
        if population == design_redundant:
            lines += [f"{f'TC extrapolated, share {share:.4f} as not detected':52s}"
                      f"{coverage(round(share * population)):.2f}%",
                      f"{f'TC extrapolated, 95% upper share {bound:.4f}':52s}"
                      f"{coverage(round(bound * population)):.2f}%"]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "summary.txt"), "w") as out:
        out.write(text)
    print(text, end="")
    if controls_refuted != len(controls):
        fail(f"{len(controls) - controls_refuted} of {len(controls)} DT controls not refuted")
    if counts["error"]:
        fail(f"{counts['error']} proofs ended in error")
    if misses:
        print(f"REDUNDANT MISS {counts['proven']} of {len(samples)} proven redundant, {counts['refuted']} refuted, "
              f"{counts['undecided']} undecided, counted not detected")
        sys.exit(1)
    print(f"REDUNDANT PASS {counts['proven']} of {len(samples)} proven redundant, "
          f"{controls_refuted} of {len(controls)} controls refuted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["report", "sample", "tally"])
    parser.add_argument("--netlist")
    parser.add_argument("--faults")
    parser.add_argument("--coverage")
    parser.add_argument("--test-mode", action="append", default=[])
    parser.add_argument("--lib", dest="libs", action="append", default=[])
    parser.add_argument("--out")
    parser.add_argument("--count", type=int, default=60)
    parser.add_argument("--controls", type=int, default=2)
    parser.add_argument("--seed", type=int, default=17)
    parser.add_argument("--top", default="yaqui_bpe")
    parser.add_argument("--expect")
    parser.add_argument("--hold", action="append", default=[], help="port held in capture, PORT=0 or PORT=1")
    parser.add_argument("--cause", choices=[key for key, _ in CAUSES])
    parser.add_argument("--causes")
    arguments = parser.parse_args()
    holds = {}
    for item in arguments.hold or HELD_PORTS:
        port, _, value = item.partition("=")
        if not port or value not in ("0", "1"):
            fail(f"--hold {item} is not PORT=0 or PORT=1")
        holds[port] = int(value)
    arguments.hold = holds
    arguments.test_mode = arguments.test_mode or ["atpg/test_mode.txt"]
    needed = {"report": ["netlist", "faults", "libs", "out"],
              "sample": ["netlist", "faults", "libs", "out"],
              "tally": ["out"]}[arguments.command]
    for name in needed:
        if not getattr(arguments, name):
            fail(f"{arguments.command} needs --{name.replace('_', '-')}")
    for path in [arguments.netlist, arguments.faults, arguments.coverage, arguments.expect] + arguments.test_mode:
        if path and not os.path.isfile(path):
            fail(f"{path} missing")
    {"report": report, "sample": sample, "tally": tally}[arguments.command](arguments)


if __name__ == "__main__":
    main()
