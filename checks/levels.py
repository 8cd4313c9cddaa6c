#!/usr/bin/env python3
"""Judges the derivative's levels: flat timing across them, hold-buffer area and clock leads."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import targets  # noqa: E402


class Results(targets.Results):
    def verdict(self, title, out):
        items = sum(1 for line in self.lines if line.startswith(("PASS ", "FAIL ")))
        self.lines.append(f"{title} {'FAIL' if self.failed else 'PASS'}: {self.failed} of {items} items failed")
        text = "\n".join(self.lines) + "\n"
        with open(out, "w") as handle:
            handle.write(text)
        print(text, end="")
        return 1 if self.failed else 0


def log_tail(path, count=3):
    if not os.path.isfile(path):
        return f"no log {path}"
    lines = [line.strip() for line in open(path, errors="replace") if line.strip()]
    errors = [line for line in lines if re.search(r"\bERROR\b|^Error", line)]
    return " | ".join((errors or lines)[-count:]) or f"empty log {path}"


# flat timing

def read_session(path):
    records = {"paths": {"setup": [], "hold": []}, "spef": [], "registers": {}, "references": [], "through": []}
    complete = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "session":
                records["session"] = fields[1:]
            elif kind == "instances":
                records["instances"] = fields[2:]
            elif kind == "spef":
                records["spef"].append((fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5:]))
            elif kind == "constraints":
                records["constraints"] = (fields[1], int(fields[2]), fields[3:])
            elif kind == "annotation":
                records["annotation"] = (int(fields[1]), int(fields[2]), int(fields[3]), fields[4:])
            elif kind in ("setup", "hold"):
                records["paths"][kind].append((float(fields[2]), fields[3], fields[4]))
            elif kind == "registers":
                count = int(fields[2])
                records["registers"][fields[1]] = (count, float(fields[3]), fields[4], float(fields[5]), fields[6]) if count else (0,)
            elif kind == "no_arrival":
                records["no_arrival"] = (int(fields[1]), fields[2:])
            elif kind == "through":
                if fields[1] not in ("setup", "hold"):
                    raise ValueError(fields[1])
                slack = None if fields[3] == "none" else float(fields[3])
                records["through"].append((fields[1], fields[2], slack, fields[4:6] if slack is not None else []))
            elif kind == "reference":
                records["references"].append((fields[1], fields[2], int(fields[3])))
            elif kind == "end":
                complete = True
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            sys.exit(f"levels: {path}:{number}: line not understood")
    return records if complete else None


def timing(args):
    results = Results()
    sessions = []
    for item in args.session:
        mode, corner, path = item.split(":", 2)
        sessions.append((mode, corner, path))

    missing = [path for path in args.input if not os.path.isfile(path) or not os.path.getsize(path)]
    results.add("inputs", not missing, f"{len(args.input)} netlists, parasitics and constraints"
                + (": missing " + ", ".join(missing) if missing else ""))

    paths, figures, spreads, references, throughs = [], [], [], [], []
    for mode, corner, path in sessions:
        label = f"{mode} {corner}"
        records = read_session(path) if os.path.isfile(path) else None
        if records is None:
            results.add("run", False, f"{label}: the session did not finish ({log_tail(os.path.splitext(path)[0] + '.log')})")
            continue
        instances = records.get("instances", [])
        results.add("run", bool(instances), f"{label}: {records['session'][2]} with {len(instances)} instances "
                    f"({', '.join(instances)})")

        read = {name for name, *_ in records["spef"]}
        skipped = sum(item[2] for item in records["spef"])
        faults = [line for item in records["spef"] for line in item[4]]
        wanted = {"top", *instances}
        results.add("parasitics", read == wanted and not faults,
                    f"{label}: {len(records['spef'])} files read ({', '.join(sorted(read))}), "
                    f"{skipped} pins and nodes skipped that the netlist lacks (as far as the reader's message limit lets it tell), {sum(item[3] for item in records['spef'])} other warnings"
                    + (f"; not read for {', '.join(sorted(wanted - read))}" if wanted - read else "")
                    + (f"; {faults[0]}" if faults else ""))

        sdc, warnings, lines = records["constraints"]
        results.add("constraints", not warnings, f"{label}: {os.path.basename(sdc)} read with {warnings} warnings"
                    + (f"; {lines[0]}" if lines else ""))

        loaded, unloaded, partial, names = records["annotation"]
        results.add("annotation", loaded + partial <= args.unannotated_limit,
                    f"{label}: {loaded} loaded drivers without parasitics, {partial} with them in part "
                    f"(limit {args.unannotated_limit} together), {unloaded} unloaded"
                    + (f"; e.g. {', '.join(names[:3])}" if names else ""))

        for clock, pin, cut in records["references"]:
            references.append(f"{label:10s} {clock:7s} {pin}  ({cut} block input loads cut)")

        # the worst path through each named block pin, at each instance, both checks
        wanted = {(check, f"{instance}/{name}") for instance in instances for name in args.through for check in ("setup", "hold")}
        timed = {(check, pin) for check, pin, slack, ends in records["through"] if slack is not None}
        for check, pin, slack, ends in records["through"]:
            throughs.append(f"{check:5s} {label:10s} {pin:22s} " + (f"{slack:8.3f}  {ends[0]} -> {ends[1]}" if slack is not None else "    none"))
        if args.through:
            lost = sorted(wanted - timed)
            results.add("through", not lost, f"{label}: {len(timed & wanted)} of {len(wanted)} block pins and checks with a timed path"
                        + (f"; none through {lost[0][1]} ({lost[0][0]})" if lost else ""))

        checks = (["setup"] if corner == "slow" else []) + ["hold"]
        for check in checks:
            found = records["paths"][check]
            if not found:
                results.add(check, False, f"{label}: no timed path")
                continue
            worst = found[0][0]
            results.add(check, worst >= 0, f"{label}: worst slack {worst:.3f} ns")
            figures.append(f"{check}_{mode}_{corner} {worst:.4f}")
            for slack, start, end in found:
                paths.append(f"{check:5s} {label:10s} {slack:8.3f}  {start} -> {end}")

        if corner == "slow":
            registers = records["registers"]
            levels = ["top", *instances]
            empty = [level for level in levels if registers.get(level, (0,))[0] == 0]
            counted = [registers[level] for level in levels if level not in empty]
            unknown, unknown_names = records["no_arrival"]
            for level in levels:
                if level in registers and registers[level][0]:
                    count, early, early_pin, late, late_pin = registers[level]
                    spreads.append(f"{label:10s} {level:10s} {count:6d} {early:8.3f} {late:8.3f} {late - early:7.3f}  "
                                   f"{early_pin}, {late_pin}")
            if counted:
                early = min(counted, key=lambda item: item[1])
                late = max(counted, key=lambda item: item[3])
                spread = late[3] - early[1]
                figures.append(f"spread_{mode}_{corner} {spread:.4f}")
                text = (f"{label}: {sum(item[0] for item in counted)} clk registers, latest arrival {early[1]:.3f} "
                        f"({early[2]}) to {late[3]:.3f} ns ({late[4]}), spread {spread:.3f} ns, limit {args.skew_limit} ns")
            else:
                spread, text = None, f"{label}: no clk register with an arrival"
            if empty:
                text += f"; no registers found in {', '.join(empty)}"
            if unknown:
                text += f"; {unknown} registers without arrival, e.g. {unknown_names[0]}"
            results.add("spread", spread is not None and spread <= args.skew_limit and not empty and not unknown, text)

    items = results.lines
    results.lines = ([f"Flat timing of {args.top} across its levels: worst paths (slack in ns, startpoint -> endpoint)"]
                     + (paths or ["none"]) + ["", "Latest rising clk arrival at slow, by level (ns): registers, earliest, "
                                              "latest, spread, earliest and latest pin"]
                     + (spreads or ["none"])
                     + (["", "Worst paths through the blocks' pins (slack in ns; setup is judged at slow only)"] + (throughs or ["none"])
                        if args.through else [])
                     + ["", "Port delays count from these registers, the top's own nearest its mean clock arrival"]
                     + (references or ["none"]) + ["", "Figures"] + (figures or ["none"]) + [""] + items)
    return results.verdict("FLAT TIMING", args.out)


# hold-buffer share

class Components:
    def __init__(self, path):
        self.comps = {}
        for statement in check_floorplan.statements(check_floorplan.section(open(path).read(), "COMPONENTS")):
            name, master = statement.split()[1:3]
            self.comps[check_floorplan.unescape(name)] = (master,)


def hold_buffers(args):
    results = Results()
    for item in args.level:
        level, def_file, cell_list = item.split(":", 2)
        if not os.path.isfile(def_file):
            results.add("hold_buffers", False, f"{level}: no final DEF ({def_file})")
            continue
        cells = set(open(cell_list).read().split()) if os.path.isfile(cell_list) else set()
        if not cells:
            results.add("hold_buffers", False, f"{level}: no hold cell list ({cell_list})")
            continue
        layout = Components(def_file)
        part = targets.Results()
        targets.hold_area(part, layout, cells)
        for line in part.lines:
            results.add("hold_buffers", not part.failed, f"{level}: " + line.split(None, 2)[2])
    return results.verdict("HOLD BUFFERS", args.out)


# clock leads

def clock_pins(netlist, top, block):
    """SRAM clock pins and the block instances of the netlist's top module."""
    text = open(netlist).read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not body:
        sys.exit(f"levels: {netlist} has no module {top}")
    srams, blocks = [], []
    for statement in body.group(1).split(";"):
        m = re.match(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            continue
        cell, name = m.group(1), check_floorplan.unescape(m.group(2))
        if cell == block:
            blocks.append(name)
            continue
        for pin, net in re.findall(r"\.([AB]_CLK)\s*\(([^()]*)\)", m.group(3)):
            if net.strip():
                srams.append(f"{name}/{pin}")
    return srams, blocks


def sram_lead(args):
    results = Results()
    insertion = None
    if os.path.isfile(args.insertion):
        value = open(args.insertion).read().strip()
        insertion = float(value) if re.fullmatch(r"-?\d+(\.\d*)?", value) else None
    for item in args.level:
        level, lead_file, netlist = item.split(":", 2)
        if not os.path.isfile(lead_file) or not os.path.isfile(netlist):
            results.add("sram_lead", False, f"{level}: no lead report or netlist ({lead_file}, {netlist})")
            continue
        srams, blocks = clock_pins(netlist, level, args.block)
        leads = {}
        for number, line in enumerate(open(lead_file), 1):
            if number == 1 and line.startswith("SRAM clock lead"):
                continue
            m = re.match(r"^(\S+)\s+lead\s+(-?[\d.]+) ns\b", line)
            if not m:
                results.add("sram_lead", False, f"{level}: {lead_file}:{number}: line not understood")
                continue
            leads[m.group(1)] = float(m.group(2))
        for pin in srams:
            if pin not in leads:
                results.add("sram_lead", False, f"{level}: {pin} has no lead in {lead_file}")
                continue
            lead = leads.pop(pin)
            results.add("sram_lead", targets.LEAD[0] <= lead <= targets.LEAD[1],
                        f"{level}: {pin} leads by {lead:.3f} ns (wanted {targets.LEAD[0]} to {targets.LEAD[1]} ns)")
        for name in blocks:
            pins = [pin for pin in leads if pin.split("/")[0] == name]
            if len(pins) != 1:
                results.add("block_lead", False, f"{level}: {name} has {len(pins)} clock pins in {lead_file}, not one")
                continue
            lead = leads.pop(pins[0])
            if insertion is None:
                results.add("block_lead", False, f"{level}: {pins[0]} leads by {lead:.3f} ns; no insertion figure "
                            f"of {args.block} ({args.insertion})")
                continue
            results.add("block_lead", abs(lead - insertion) <= args.tolerance,
                        f"{level}: {pins[0]} leads by {lead:.3f} ns, {args.block} insertion {insertion:.3f} ns "
                        f"(within {args.tolerance} ns)")
        for pin in leads:
            results.add("sram_lead", False, f"{level}: {pin} in {lead_file} is no SRAM or {args.block} clock pin of {netlist}")
        if not srams:
            results.add("sram_lead", False, f"{level}: no SRAM clock pin in {netlist}")
    return results.verdict("SRAM LEADS", args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("timing")
    flat.add_argument("--top", required=True)
    flat.add_argument("--session", action="append", default=[], help="MODE:CORNER:TSV of checks/flat_timing.tcl")
    flat.add_argument("--input", action="append", default=[])
    flat.add_argument("--skew-limit", type=float, required=True)
    flat.add_argument("--unannotated-limit", type=int, required=True)
    flat.add_argument("--through", nargs="*", default=[], help="block pins whose worst paths are reported, at every instance")
    flat.add_argument("--out", required=True)

    hold = commands.add_parser("hold-buffers")
    hold.add_argument("--level", action="append", default=[], help="LEVEL:DEF:HOLD CELL LIST")
    hold.add_argument("--out", required=True)

    lead = commands.add_parser("sram-lead")
    lead.add_argument("--level", action="append", default=[], help="LEVEL:LEAD REPORT:NETLIST")
    lead.add_argument("--block", required=True)
    lead.add_argument("--insertion", required=True)
    lead.add_argument("--tolerance", type=float, required=True)
    lead.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "timing":
        return timing(args)
    if args.command == "hold-buffers":
        return hold_buffers(args)
    return sram_lead(args)


if __name__ == "__main__":
    sys.exit(main())
