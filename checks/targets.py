#!/usr/bin/env python3
"""Holds the last layout of the flow to the targets that sign-off does not measure."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

HOLD_SHARE = 0.02
LEAD = (0.9, 1.0)
FLOORPLAN_AT_PLACEMENT = ["utilization"]
FLOORPLAN_AT_END = ["keepout", "pins", "macros", "layers"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, name, ok, text):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name:13s} {text}")
        if not ok:
            self.failed += 1


def floorplan(results, def_file, config, names, label):
    if not def_file or not os.path.isfile(def_file):
        for name in names:
            results.add(name, False, f"no {label} DEF ({def_file})")
        return
    run = subprocess.run([sys.executable, check_floorplan.__file__, def_file, "--config", config],
                         capture_output=True, text=True)
    found = {}
    for line in run.stdout.splitlines():
        m = re.match(r"^(PASS|FAIL) (\S+)\s+(.*)$", line)
        if m:
            found[m.group(2)] = (m.group(1) == "PASS", m.group(3))
    for name in names:
        if name not in found:
            results.add(name, False, f"the floorplan check printed no line for it on the {label} DEF"
                        + (f" ({run.stderr.strip().splitlines()[-1]})" if run.stderr.strip() else ""))
        else:
            results.add(name, found[name][0], f"{label}: {found[name][1]}")


def hold_area(results, layout, hold_cells):
    physical = re.compile(r"fill|decap|antenna|tap", re.I)
    sizes = check_floorplan.lef_sizes([os.path.join(check_floorplan.PDK, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")])
    cells = hold = 0.0
    count = 0
    for name, (master, *_) in layout.comps.items():
        if master not in sizes or physical.search(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        cells += area
        if master in hold_cells or re.match(r"^hold\d+$", name):
            hold += area
            count += 1
    share = hold / cells if cells else 1.0
    results.add("hold_buffers", cells > 0 and share < HOLD_SHARE,
                f"{count} hold cells, {hold:.0f} um2 of {cells:.0f} um2 standard-cell area ({100 * share:.2f}%, "
                f"limit {100 * HOLD_SHARE:.0f}%)")


def keepout_wiring(results, def_file, config):
    text = open(def_file).read()
    layout = check_floorplan.Def(def_file)
    keep = float(config.get("FP_KEEPOUT", "300"))
    sizes = check_floorplan.lef_sizes([os.path.join(check_floorplan.PDK, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")])
    rows = [(x, y, x + w, y + n * sizes[site][1]) for site, x, y, w, n in layout.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    box = [v * layout.dbu for v in (core[2] - keep + 0.5, core[3] - keep + 0.5, core[2] - 0.5, core[3] - 0.5)]
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    crossing = set()
    wired = 0
    for statement in (body.group(1).split(";") if body else []):
        if "ROUTED" not in statement:
            continue
        wired += 1
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = piece.split()
            if not tokens or tokens[0] not in SIGNAL_LAYERS:
                continue
            x0 = y0 = None
            for m in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = x0 if m.group(1) == "*" else int(m.group(1))
                y = y0 if m.group(2) == "*" else int(m.group(2))
                x0 = x if x0 is None else x0
                y0 = y if y0 is None else y0
                if max(x, x0) > box[0] and min(x, x0) < box[2] and max(y, y0) > box[1] and min(y, y0) < box[3]:
                    crossing.add(check_floorplan.unescape(statement.split()[1]))
                x0, y0 = x, y
    results.add("keepout_wires", wired > 0 and not crossing,
                f"{wired} routed nets, {len(crossing)} with Metal1-Metal5 wiring over the keep-out"
                + (": " + " ".join(sorted(crossing)[:5]) if crossing else "")
                + ("" if wired else " (the DEF has no routing)"))
    return layout


def read_figures(path):
    figures = []
    for number, line in enumerate(open(path), 1):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 5 or parts[0] not in ("register", "sram_clock", "sram_hold"):
            sys.exit(f"targets: {path}:{number}: line not understood")
        figures.append(parts)
    return figures


def clocks(results, figures, bars):
    arrivals = {}
    unknown = 0
    for kind, corner, pin, clock, value in figures:
        if kind != "register":
            continue
        if value == "":
            unknown += 1
            continue
        arrivals.setdefault((clock, corner), []).append(float(value))
    if not arrivals:
        results.add("clock_tree", False, "no register clock arrival in the timing figures")
        return {}
    means = {}
    for (clock, corner), values in sorted(arrivals.items()):
        insertion, skew = max(values), max(values) - min(values)
        means[(clock, corner)] = sum(values) / len(values)
        skew_bar = bars.get(f"skew_{clock}")
        insertion_bar = bars.get(f"insertion_{clock}")
        text = (f"{clock} at {corner}: {len(values)} registers, insertion {min(values):.3f} to {insertion:.3f} ns "
                f"(mean {means[(clock, corner)]:.3f}), skew {skew:.3f} ns")
        if skew_bar is None or insertion_bar is None:
            results.add("clock_tree", False, text + "; no bar given for this clock")
        else:
            results.add("clock_tree", skew <= skew_bar and insertion <= insertion_bar,
                        text + f"; limits: skew {skew_bar} ns, insertion {insertion_bar} ns")
    if unknown:
        results.add("clock_tree", False, f"{unknown} register clock pins with no arrival")
    return means


def sram_lead(results, figures, means):
    leads, missing = [], []
    for kind, corner, pin, clock, value in figures:
        if kind != "sram_clock" or corner != "slow":
            continue
        if value == "" or (clock, corner) not in means:
            missing.append(pin)
            continue
        leads.append((means[(clock, corner)] - float(value), pin, clock))
    bad = [(lead, pin) for lead, pin, _ in leads if not LEAD[0] <= lead <= LEAD[1]]
    text = (f"{len(leads)} SRAM clock pins lead their clock's mean register arrival by "
            + (f"{min(l for l, *_ in leads):.3f} to {max(l for l, *_ in leads):.3f} ns at slow" if leads else "nothing")
            + f" (wanted {LEAD[0]} to {LEAD[1]} ns)")
    if bad:
        text += "; outside: " + ", ".join(f"{pin} {lead:.3f}" for lead, pin in sorted(bad)[:4])
    if missing:
        text += f"; {len(missing)} with no arrival, e.g. {missing[0]}"
    results.add("sram_lead", bool(leads) and not bad and not missing, text)


def sram_hold(results, figures):
    for corner in ("slow", "fast"):
        timed, untimed, violated = [], [], []
        tied = 0
        for kind, at, pin, drivers, value in figures:
            if kind != "sram_hold" or at != corner:
                continue
            if value == "":
                if drivers and all(re.match(r"^sg13g2_tie(hi|lo)$", d) for d in drivers.split(",")):
                    tied += 1
                else:
                    untimed.append(pin)
                continue
            timed.append(float(value))
            if float(value) < 0:
                violated.append((float(value), pin))
        text = (f"{corner}: {len(timed)} timed SRAM inputs, worst hold slack "
                + (f"{min(timed):.3f} ns" if timed else "none") + f", {len(violated)} negative, {tied} tied")
        if violated:
            text += "; e.g. " + ", ".join(f"{pin} {slack:.3f}" for slack, pin in sorted(violated)[:3])
        if untimed:
            text += f"; {len(untimed)} untimed and not tied, e.g. {untimed[0]}"
        results.add("sram_hold", bool(timed) and not violated and not untimed, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="the flow stage of the final layout")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--figures", help="clock and SRAM figures from checks/targets.tcl")
    parser.add_argument("--hold-cells", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bar", action="append", default=[], help="skew_CLOCK=NS or insertion_CLOCK=NS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bars = {}
    for item in args.bar:
        name, _, value = item.partition("=")
        if value.strip():
            bars[name] = float(value)
    config = check_floorplan.read_config(args.config)
    results = Results()
    routed = args.stage in ("route", "eco", "final")
    clocked = args.stage in ("cts", "grt", "route", "eco", "final")

    floorplan(results, args.placed_def, args.config, FLOORPLAN_AT_PLACEMENT, "placed")
    floorplan(results, args.final_def, args.config, FLOORPLAN_AT_END, args.stage)

    if routed:
        layout = keepout_wiring(results, args.final_def, config)
        hold_cells = set(open(args.hold_cells).read().split()) if os.path.isfile(args.hold_cells) else set()
        if not hold_cells:
            results.add("hold_buffers", False, f"no hold cell list ({args.hold_cells})")
        else:
            hold_area(results, layout, hold_cells)
    else:
        results.add("keepout_wires", False, f"needs the routed layout; the last stage is {args.stage}")
        results.add("hold_buffers", False, f"needs the routed layout; the last stage is {args.stage}")

    if clocked and args.figures and os.path.isfile(args.figures):
        figures = read_figures(args.figures)
        means = clocks(results, figures, bars)
        sram_lead(results, figures, means)
        sram_hold(results, figures)
    else:
        reason = (f"needs a built clock tree; the last stage is {args.stage}" if not clocked
                  else f"no clock and SRAM figures ({args.figures})")
        for name in ("clock_tree", "sram_lead", "sram_hold"):
            results.add(name, False, reason)

    results.lines.append(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} of {len(results.lines)} "
                         f"items failed on the {args.stage} layout")
    with open(args.out, "w") as out:
        out.write("\n".join(results.lines) + "\n")
    print("\n".join(results.lines))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
