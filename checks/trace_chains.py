#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in[k] to scan_out[k], through the
modules of any block netlists that it instantiates, and writes the chain list that
the scan shift testbench is built from."""
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CLOCKS = ("clk", "fe_clk")


class TraceError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', block).group(1)
            pins = {}
            for pin, body in re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                pins[pin] = (direction.group(1) if direction else None,
                             function.group(1).replace(" ", "") if function else None)
            cells[name] = pins
    if not cells:
        raise TraceError(f"no cells in {' '.join(paths)}")
    return cells


def repeater(pins):
    """(input, output, inverting) for a cell of one input and one output that
    passes or inverts it, such as a buffer, an inverter or a delay cell."""
    inputs = [p for p, (d, _) in pins.items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in pins.items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    (pin, function), = outputs
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], pin, False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
        return inputs[0], pin, True
    return None


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_module(path, body):
    ports = {}
    buses = {}
    instances = {}
    aliases = []
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, bus, msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = net_name(name)
                if bus:
                    step = 1 if int(lsb) <= int(msb) else -1
                    bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step)]
                    buses[name] = bits[::-1]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise TraceError(f"{path}: statement not understood: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return ports, buses, instances, aliases


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {net_name(name): read_module(path, body)
               for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)}
    if not modules:
        raise TraceError(f"{path}: no module")
    return modules


def bits_of(connection, buses):
    """The nets of an instance's pin, most significant first."""
    bits = []
    for part in connection.strip("{}").split(","):
        part = part.strip("{}")
        if part:
            bits += buses.get(part, [part])
    return bits


def flatten(modules, top):
    """The instances and aliases of a top module with every instance of another
    module of the netlists replaced by its contents, named INSTANCE/NAME."""
    ports, buses, instances, aliases = modules[top]
    cells = {}
    joins = list(aliases)
    for name, (cell, pins) in instances.items():
        if cell not in modules:
            cells[name] = (cell, pins)
            continue
        block_ports, block_buses, block_instances, block_aliases = flatten(modules, cell)
        outside = {}
        for port in dict.fromkeys(re.sub(r"\[\d+\]$", "", p) for p in block_ports):
            inner = block_buses.get(port, [port])
            if port not in pins:
                continue
            outer = bits_of(pins[port], buses)
            if len(outer) != len(inner):
                raise TraceError(f"{name}: port {port} of {cell} has {len(inner)} bits and {len(outer)} nets")
            outside.update(zip(inner, outer))
        rename = lambda net: outside.get(net, f"{name}/{net}")
        for inner_name, (inner_cell, inner_pins) in block_instances.items():
            cells[f"{name}/{inner_name}"] = (inner_cell, {p: rename(n) for p, n in inner_pins.items()})
        joins += [(rename(left), rename(right)) for left, right in block_aliases]
    return ports, buses, cells, joins


class Netlist:
    def __init__(self, netlists, liberty, top=None):
        self.cells = read_liberty(liberty)
        modules = {}
        for path in netlists:
            modules.update(read_netlist(path))
        top = top or next(iter(modules))
        if top not in modules:
            raise TraceError(f"no module {top} in {' '.join(netlists)}")
        self.ports, _, self.instances, aliases = flatten(modules, top)
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.pins_on = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            for pin, net in pins.items():
                net = self.find(net)
                self.pins_on[net].append((name, pin))
                direction = library.get(pin, (None, None))[0] if library else None
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    if net in self.driver:
                        raise TraceError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[self.find(port)] = (None, port)
        self.outputs = defaultdict(list)
        self.output_ports = defaultdict(list)
        for port, kind in self.ports.items():
            if kind != "input":
                self.output_ports[self.find(port)].append(port)
            if kind == "output" and port.startswith("scan_out["):
                self.outputs[self.find(port)].append(port)
        self.scan_flops = sorted(name for name, (cell, pins) in self.instances.items()
                                 if "SCD" in self.cells.get(cell, {}))
        self.clocks = {}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def repeater_of(self, name):
        cell = self.instances[name][0]
        return repeater(self.cells[cell]) if cell in self.cells else None

    def targets(self, net):
        """Scan inputs and output ports that a net reaches through repeaters, each
        with the repeaters passed and the count of inverting ones."""
        found = []
        todo = [(self.find(net), [], 0)]
        seen = set()
        while todo:
            net, path, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append((None, port, path, inversions))
            for name, pin in self.loads.get(net, []):
                if pin == "SCD":
                    found.append((name, pin, path, inversions))
                    continue
                through = self.repeater_of(name)
                if through and through[0] == pin:
                    out = self.instances[name][1].get(through[1])
                    if out:
                        todo.append((self.find(out), path + [name], inversions + through[2]))
        return found

    def clock_of(self, name):
        """The clock port that reaches a flop, through repeaters and clock gates."""
        net = self.instances[name][1].get("CLK")
        path = []
        while net is not None:
            net = self.find(net)
            if net in self.clocks:
                break
            path.append(net)
            if net not in self.driver:
                raise TraceError(f"the clock of {name} has no driver at net {net}")
            driver, pin = self.driver[net]
            if driver is None:
                self.clocks[net] = pin
                break
            through = self.repeater_of(driver)
            pins = self.instances[driver][1]
            if through:
                net = pins.get(through[0])
            elif "CLK" in pins:
                net = pins["CLK"]
            else:
                raise TraceError(f"the clock of {name} comes from {driver} ({self.instances[driver][0]}), neither a repeater nor a clock gate")
            if net is None:
                raise TraceError(f"the clock of {name} is open at {driver}")
        clock = self.clocks[net]
        for step in path:
            self.clocks[step] = clock
        return clock


def link(netlist, chain, net, after):
    targets = netlist.targets(net)
    if not targets:
        raise TraceError(f"chain {chain} stops {after}: net {net} reaches no scan input and no scan_out")
    if len(targets) > 1:
        names = ", ".join(n or p for n, p, _, _ in targets[:4])
        raise TraceError(f"chain {chain} forks {after}: net {net} reaches {len(targets)} ends ({names})")
    return targets[0]


def trace(netlist, chain):
    flops = []
    inversions = 0
    inverting = []
    repeaters = []
    seen = set()
    net = f"scan_in[{chain}]"
    if netlist.ports.get(net) != "input":
        raise TraceError(f"no input port {net}")
    after = f"at {net}"
    while True:
        name, pin, path, odd = link(netlist, chain, net, after)
        inversions += odd
        inverting += [n for n in path if netlist.repeater_of(n)[2]]
        repeaters += path
        if name is None:
            if pin != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {pin}, not at scan_out[{chain}]")
            break
        if name in seen:
            raise TraceError(f"chain {chain} loops: {name} comes again after {len(flops)} flops")
        seen.add(name)
        flops.append(name)
        net = netlist.instances[name][1].get("Q")
        after = f"after flop {len(flops)} ({name})"
        if net is None:
            raise TraceError(f"chain {chain} stops {after}: no net on Q")
    if inversions % 2:
        raise TraceError(f"chain {chain} inverts its data: {inversions} inverting cells on it ({', '.join(inverting[:4])})")
    clocks = sorted({netlist.clock_of(f) for f in flops})
    if len(clocks) != 1 or clocks[0] not in CLOCKS:
        raise TraceError(f"chain {chain} is clocked by {', '.join(clocks)}")
    return clocks[0], flops, repeaters


def read_scan_flops(paths):
    """Each scan flop's state, next state, asynchronous controls and scan pins, as
    the cell's own ff group and the nextstate_type of its pins give them."""
    flops = {}
    for path in paths:
        text = open(path).read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', block).group(1)
            own = re.split(r"\btest_cell\s*\(", block)[0]
            ff = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', own)
            if not ff:
                continue
            attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"\s*;', ff.group(3)))
            scan = {}
            outputs = {}
            for pin, head in re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', own):
                kind = re.search(r"\bnextstate_type\s*:\s*\"?(\w+)", head)
                if kind:
                    scan[kind.group(1)] = pin
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if re.search(r"\bdirection\s*:\s*\"?output", head) and function:
                    outputs[pin] = function.group(1)
            flops[name] = dict(attributes, state=ff.group(1), inverted_state=ff.group(2),
                               scan_in=scan.get("scan_in"), scan_enable=scan.get("scan_enable"), outputs=outputs)
    return flops


def parse_function(text):
    """A Liberty Boolean function as (evaluate, variables). Inversion binds first,
    then XOR, AND (*, & or a space) and OR (+, |)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    at = 0
    variables = set()

    def peek():
        return tokens[at] if at < len(tokens) else None

    def take(expected=None):
        nonlocal at
        token = peek()
        if token is None or (expected and token != expected):
            raise TraceError(f"function {text!r} not understood at token {at + 1}")
        at += 1
        return token

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            value = lambda env: not inner(env)
        elif token == "(":
            value = either()
            take(")")
        elif token in ("0", "1"):
            value = lambda env, constant=token == "1": constant
        elif re.match(r"[A-Za-z_]", token):
            variables.add(token)
            value = lambda env, name=token: env[name]
        else:
            raise TraceError(f"function {text!r} not understood at {token!r}")
        while peek() == "'":
            take()
            value = lambda env, inner=value: not inner(env)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = lambda env, left=value, right=primary(): left(env) != right(env)
        return value

    def operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def both():
        value = exclusive()
        while peek() in ("*", "&") or operand(peek()):
            if peek() in ("*", "&"):
                take()
            value = lambda env, left=value, right=exclusive(): left(env) and right(env)
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = lambda env, left=value, right=both(): left(env) or right(env)
        return value

    if not text.strip():
        raise TraceError("empty function")
    value = either()
    if peek() is not None:
        raise TraceError(f"function {text!r} not understood at {peek()!r}")
    return value, variables


def assignments(variables, fixed):
    free = sorted(v for v in variables if v not in fixed)
    for bits in range(1 << len(free)):
        env = dict(fixed)
        env.update({v: bool(bits >> i & 1) for i, v in enumerate(free)})
        yield env


def scan_selection(flops, cell):
    """The scan pins of a flop cell, checked against its next state: SCE at 1 must
    take SCD and at 0 must not look at it, and no asynchronous control or clock
    may read either pin."""
    flop = flops.get(cell)
    if flop is None:
        raise TraceError(f"{cell} has no ff group in the Liberty")
    scan_in, enable = flop["scan_in"], flop["scan_enable"]
    if not scan_in or not enable:
        raise TraceError(f"{cell} has no pin of nextstate_type scan_in and scan_enable")
    if "next_state" not in flop or "clocked_on" not in flop:
        raise TraceError(f"{cell}'s ff group has no next_state or clocked_on")
    next_state, variables = parse_function(flop["next_state"])
    if scan_in not in variables or enable not in variables:
        raise TraceError(f"{cell}'s next state {flop['next_state']} does not read both {scan_in} and {enable}")
    selects = {}
    for level in (False, True):
        takes = all(next_state(env) == env[scan_in] for env in assignments(variables, {enable: level}))
        ignores = all(next_state({**env, scan_in: False}) == next_state({**env, scan_in: True})
                      for env in assignments(variables, {enable: level, scan_in: False}))
        selects[level] = "takes" if takes else "ignores" if ignores else "mixes"
    if selects != {True: "takes", False: "ignores"}:
        raise TraceError(f"{cell}'s next state {flop['next_state']} {selects[True]} {scan_in} at {enable} 1 "
                         f"and {selects[False]} it at {enable} 0")
    for control in ("clear", "preset", "clocked_on"):
        if control in flop:
            _, read = parse_function(flop[control])
            if read & {scan_in, enable}:
                raise TraceError(f"{cell}'s {control} {flop[control]} reads {' and '.join(sorted(read & {scan_in, enable}))}")
    q_pins = [pin for pin, function in flop["outputs"].items() if function.replace(" ", "") == flop["state"]]
    if not q_pins:
        raise TraceError(f"{cell} has no output of function {flop['state']}")
    return scan_in, enable, q_pins, flop["next_state"]


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


CONSTANT = re.compile(r"\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|[01]")


def source(netlist, net, what):
    """The first cell output or input port that drives a net through repeaters, with
    the repeaters passed and the count of inverting ones."""
    repeaters = []
    inversions = 0
    seen = set()
    while True:
        net = netlist.find(net)
        if net in seen:
            raise TraceError(f"{what} loops through repeaters at net {net}")
        seen.add(net)
        if CONSTANT.fullmatch(net.rsplit("/", 1)[-1]):
            raise TraceError(f"{what} is tied to {net.rsplit('/', 1)[-1]}")
        if net not in netlist.driver:
            unknown = [f"{n} ({netlist.instances[n][0]})" for n, _ in netlist.pins_on.get(net, [])
                       if netlist.instances[n][0] not in netlist.cells]
            raise TraceError(f"{what} has no driver at net {net}" + (f", only {unknown[0]} without Liberty" if unknown else ""))
        name, pin = netlist.driver[net]
        if name is None:
            return None, pin, repeaters, inversions
        through = netlist.repeater_of(name)
        if not through or through[1] != pin:
            return name, pin, repeaters, inversions
        repeaters.append(name)
        inversions += through[2]
        net = netlist.instances[name][1].get(through[0])
        if net is None:
            raise TraceError(f"{what} is open at the input of {name}")


def scan_in_reach(netlist, chain, first, scan_in):
    port = f"scan_in[{chain}]"
    ends = []
    repeaters = []
    todo = [(netlist.find(port), 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for other in netlist.output_ports.get(net, []):
            raise TraceError(f"{port} reaches the output port {other}")
        for name, pin in netlist.pins_on.get(net, []):
            if netlist.driver.get(net) == (name, pin):
                continue
            cell, pins = netlist.instances[name]
            where = f"{pin} of {name} ({cell})"
            if cell not in netlist.cells:
                raise TraceError(f"{port} reaches {where}, a cell without Liberty")
            direction = netlist.cells[cell].get(pin, (None, None))[0]
            if direction != "input":
                raise TraceError(f"{port} reaches {where}, a pin of direction {direction}")
            if name == first and pin == scan_in:
                ends.append(inversions)
                continue
            through = netlist.repeater_of(name)
            if through and through[0] == pin and pins.get(through[1]):
                repeaters.append(name)
                todo.append((netlist.find(pins[through[1]]), inversions + through[2]))
                continue
            raise TraceError(f"{port} reaches {where}, besides {scan_in} of its first flop")
    if len(ends) != 1:
        raise TraceError(f"{port} reaches {scan_in} of its first flop {first} {len(ends)} times")
    if ends[0] % 2:
        raise TraceError(f"{port} reaches {scan_in} of {first} through {plural(ends[0], 'inverting cell')}")
    return f"{port} reaches {scan_in} of {first} alone, through {plural(len(repeaters), 'repeater')}"


def scan_enable_source(netlist, first, enable, select):
    net = netlist.instances[first][1].get(enable)
    if net is None:
        raise TraceError(f"{enable} of {first} is open")
    name, pin, repeaters, inversions = source(netlist, net, f"{enable} of {first}")
    if name is not None:
        raise TraceError(f"{enable} of {first} is driven by {pin} of {name} ({netlist.instances[name][0]}), not by repeaters from scan_en")
    if pin != "scan_en":
        raise TraceError(f"{enable} of {first} comes from the port {pin}, not from scan_en")
    if inversions % 2:
        raise TraceError(f"{enable} of {first} comes from scan_en through {plural(inversions, 'inverting cell')}, so scan_en at 0 selects {select}")
    return f"{enable} of {first} follows scan_en through {plural(len(repeaters), 'repeater')}, {inversions} inverting"


def scan_out_source(netlist, chain, last, q_pins):
    port = f"scan_out[{chain}]"
    if netlist.ports.get(port) != "output":
        raise TraceError(f"no output port {port}")
    name, pin, repeaters, inversions = source(netlist, port, port)
    if name is None:
        raise TraceError(f"{port} is driven straight from the input port {pin}")
    if name != last or pin not in q_pins:
        raise TraceError(f"{port} is driven by {pin} of {name} ({netlist.instances[name][0]}), not by {'/'.join(q_pins)} of its last flop {last}")
    return f"{port} follows {pin} of {last} through {plural(len(repeaters), 'repeater')}, {inversions} inverting"


def functional(netlist, chains, liberty):
    """(passed, line) for each flop cell at a chain's end and for each chain's
    scan_in, first scan enable and scan_out."""
    flops = read_scan_flops(liberty)
    lines = []
    cells = {}
    for k, (_, chain_flops, _) in sorted(chains.items()):
        if not chain_flops:
            lines += [(False, f"chain {k} {item}: the chain holds no flop") for item in ("scan_in", "scan_en", "scan_out")]
            continue
        first, last = chain_flops[0], chain_flops[-1]
        for flop in (first, last):
            cell = netlist.instances[flop][0]
            if cell not in cells:
                try:
                    cells[cell] = scan_selection(flops, cell)
                    scan_in, enable, _, next_state = cells[cell]
                    lines.append((True, f"{cell}: next state {next_state} takes {scan_in} at {enable} 1 and ignores it at {enable} 0, "
                                        f"and no clear, preset or clock reads either"))
                except TraceError as error:
                    cells[cell] = None
                    lines.append((False, f"{cell}: {error}"))
        first_cell = cells[netlist.instances[first][0]]
        last_cell = cells[netlist.instances[last][0]]
        checks = (("scan_in", lambda: scan_in_reach(netlist, k, first, first_cell[0])),
                  ("scan_en", lambda: scan_enable_source(netlist, first, first_cell[1], first_cell[0])),
                  ("scan_out", lambda: scan_out_source(netlist, k, last, last_cell[2])))
        for item, check in checks:
            if (first_cell if item != "scan_out" else last_cell) is None:
                lines.append((False, f"chain {k} {item}: its flop's scan pins are unknown"))
                continue
            try:
                lines.append((True, f"chain {k} {item}: {check()}"))
            except TraceError as error:
                lines.append((False, f"chain {k} {item}: {error}"))
    return lines


def report_functional(proof, path, count, netlists):
    """Writes the proof, prints its summary and tells whether it holds."""
    failed = [line for passed, line in proof if not passed]
    with open(path, "w") as out:
        out.write(f"# written by checks/trace_chains.py from {' '.join(netlists)}\n")
        for passed, line in proof:
            out.write(f"{'PASS' if passed else 'FAIL'} {line}\n")
        out.write(f"FUNCTIONAL SCAN {'FAIL' if failed or not proof else 'PASS'}\n")
    for passed, line in proof:
        if not passed or not line.startswith("chain "):
            print(f"trace_chains: {'PASS' if passed else 'FAIL'} {line}")
    whole = bool(proof) and not failed
    for item, claim in (("scan_in", "reaching the scan input of its first flop alone"),
                        ("scan_en", "with its first flop's scan enable following scan_en, not inverted"),
                        ("scan_out", "driven by its last flop's Q through repeaters")):
        lines = [passed for passed, line in proof if line.split(":")[0].endswith(f" {item}")]
        held = count == len(lines) == sum(lines)
        whole = whole and held
        print(f"trace_chains: {'PASS' if held else 'FAIL'} {item}: {sum(lines)} of {count} chains, each {claim}")
    if whole:
        print("trace_chains: PASS functional: at scan_en 0 no scan_in value reaches a register, and each scan_out shows its chain's last flop")
    return whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a module that the netlist instantiates")
    parser.add_argument("--top", help="module to trace, by default the netlist's first")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--functional", metavar="REPORT",
                        help="also prove that the scan ports carry nothing with scan_en at 0, and write the proof to REPORT")
    args = parser.parse_args()

    try:
        netlist = Netlist([args.netlist] + args.block, args.liberty, args.top)
        chains = {k: trace(netlist, k) for k in range(args.chains)}
        chained = {f for _, flops, _ in chains.values() for f in flops}
        left = [f for f in netlist.scan_flops if f not in chained]
        if left:
            raise TraceError(f"{len(left)} scan flops lie on no chain, e.g. {left[0]}")
        proof = functional(netlist, chains, args.liberty) if args.functional else []
    except TraceError as error:
        sys.exit(f"trace_chains: FAIL: {error}")

    for clock in CLOCKS:
        lengths = [len(flops) for c, flops, _ in chains.values() if c == clock]
        if lengths:
            print(f"trace_chains: {clock:6s} {len(lengths):2d} chains, {sum(lengths)} flops, longest {max(lengths)}, shortest {min(lengths)}")
    print(f"trace_chains: {len(chained)} scan flops on {args.chains} chains, each from scan_in to scan_out")
    if args.block:
        held = defaultdict(lambda: defaultdict(int))
        for k, (_, flops, _) in chains.items():
            for f in flops:
                held[f.split("/")[0] if "/" in f else "top"][k] += 1
        for block, counts in sorted(held.items()):
            print(f"trace_chains: {block} holds {sum(counts.values())} flops: " + ", ".join(f"chain {k} {n}" for k, n in sorted(counts.items())))
    cells = defaultdict(int)
    for _, _, repeaters in chains.values():
        for name in repeaters:
            cells[netlist.instances[name][0]] += 1
    print(f"trace_chains: {sum(cells.values())} cells on the shift paths: " + (", ".join(f"{n} {c}" for c, n in sorted(cells.items())) or "none"))
    if args.functional and not report_functional(proof, args.functional, args.chains, [args.netlist] + args.block):
        sys.exit(f"trace_chains: FAIL: the functional proof fails, see {args.functional}")

    with open(args.output, "w") as out:
        out.write(f"# written by checks/trace_chains.py from {args.netlist}\n")
        for k, (clock, flops, _) in sorted(chains.items()):
            out.write(f"chain {k} {clock} {len(flops)}\n")
            for f in flops:
                out.write(f"  {f}\n")


if __name__ == "__main__":
    main()
