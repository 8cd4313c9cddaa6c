#!/usr/bin/env python3
"""Correlates the flow's estimates with extraction of the routed block."""
import argparse
import json
import os
import re
import sys

import numpy

WINDOW = 0.05          # share of the period for placement against route slack
WORST = 1000           # endpoints compared at each stage
MIN_SHARE = 0.01       # layers with less of the wire length are reported, not judged


def fail_input(message):
    print(f"FAIL inputs       {message}")
    print("FAILED: the correlation could not run")
    sys.exit(1)


def need(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail_input(f"no {what} ({path or 'not given'})")
    return path


def unescape(name):
    return name.replace("\\", "")


def read_layer_rc(path):
    layers, vias = {}, {}
    for line in open(path):
        m = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if m:
            layers[m.group(1)] = (float(m.group(2)) * 1000.0, float(m.group(3)))      # ohm/um, pF/um
        m = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)", line)
        if m:
            vias[m.group(1)] = float(m.group(2)) * 1000.0                            # ohm
    if not layers:
        fail_input(f"{path} has no set_layer_rc lines")
    return layers, vias


def read_routes(path):
    """net -> ({layer: um}, {via layer: count}, clock net) from the routed NETS section of a DEF."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        fail_input(f"{path} has no NETS section")
    routes = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-") or "ROUTED" not in statement:
            continue
        name = unescape(statement.split()[1])
        lengths, vias = {}, {}
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            tokens = piece.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = [(m.group(1), m.group(2)) for m in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)]
            x0 = y0 = None
            for x, y in points:
                x1 = x0 if x == "*" else int(x)
                y1 = y0 if y == "*" else int(y)
                if x0 is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / dbu
                x0, y0 = x1, y1
            for via in re.findall(r"\)\s+((?:Via|TopVia)\d)\w*", piece):
                vias[via] = vias.get(via, 0) + 1
        routes[name] = (lengths, vias, "+ USE CLOCK" in statement)
    return routes


def read_spef(path):
    """net -> (total pF, total ohm), in the file's units converted."""
    names, nets = {}, {}
    scale_c = scale_r = 1.0
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale_c = float(value) * units[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            scale_r = float(value) * units[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = unescape(parts[1].strip())
            else:
                section = None
        if line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            net = names.get(key, unescape(key))
            nets[net] = [float(cap) * scale_c, 0.0]
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and net is not None:
            parts = line.split()
            if len(parts) == 4:
                nets[net][1] += float(parts[3]) * scale_r
    return nets


def percentiles(values):
    if not len(values):
        return "none"
    p = numpy.percentile(values, [5, 50, 95])
    return f"p5 {p[0]:+.3f}, median {p[1]:+.3f}, p95 {p[2]:+.3f}"


# (a) per-layer R and C
def layer_table(args, report, fitted_path):
    layers, vias = read_layer_rc(need(args.layer_rc, "per-layer RC table"))
    routes = read_routes(need(args.routed_def, "routed DEF"))
    extracted = read_spef(need(args.spef, "extracted SPEF"))

    names = sorted(layers)
    via_names = sorted(vias)
    rows, caps, resistances = [], [], []
    wire = {"signal": dict.fromkeys(names, 0.0), "clock": dict.fromkeys(names, 0.0)}
    for net, (lengths, via_count, clock) in routes.items():
        for layer in names:
            wire["clock" if clock else "signal"][layer] += lengths.get(layer, 0.0)
        if net not in extracted or sum(lengths.values()) < 1.0:
            continue
        rows.append([lengths.get(l, 0.0) for l in names] + [via_count.get(v, 0) for v in via_names])
        caps.append(extracted[net][0])
        resistances.append(extracted[net][1])
    if len(rows) < 50:
        fail_input(f"only {len(rows)} routed nets found in both the DEF and the SPEF")
    matrix = numpy.array(rows)
    lengths = matrix[:, :len(names)]
    via_matrix = matrix[:, len(names):]
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)
    table_c = numpy.array([layers[l][1] for l in names])
    table_r = numpy.array([layers[l][0] for l in names])
    table_v = numpy.array([vias[v] for v in via_names])
    share = lengths.sum(axis=0) / lengths.sum()
    judged = share >= MIN_SHARE

    # fit judged layers, hold the rest at the table's value
    fixed_c = lengths[:, ~judged] @ table_c[~judged]
    fit_c = table_c.copy()
    fit_c[judged] = numpy.linalg.lstsq(lengths[:, judged], caps - fixed_c, rcond=None)[0]
    fixed_r = lengths[:, ~judged] @ table_r[~judged]
    fit_r = table_r.copy()
    solution = numpy.linalg.lstsq(numpy.hstack([lengths[:, judged], via_matrix]), resistances - fixed_r, rcond=None)[0]
    fit_r[judged] = solution[:judged.sum()]
    fit_v = solution[judged.sum():]

    estimate_c = lengths @ table_c
    estimate_r = lengths @ table_r + via_matrix @ table_v
    delay_estimate = 0.5 * estimate_r * estimate_c                # ohm * pF = ps
    delay_extracted = 0.5 * resistances * caps
    dominant = numpy.argmax(lengths, axis=1)
    dominance = lengths.max(axis=1) / lengths.sum(axis=1)

    report.append(f"Per-layer R and C: {len(rows)} routed nets, table {args.layer_rc}")
    report.append(f"{'layer':8s} {'wire':>6s} {'C table':>9s} {'C fit':>9s} {'C ratio':>8s} {'R table':>8s} {'R fit':>8s} "
                  f"{'R ratio':>8s} {'nets':>6s} {'C ext/est':>10s} {'delay ext/est':>14s}")
    failed = []
    for i, layer in enumerate(names):
        own = (dominant == i) & (dominance >= 0.8) & (estimate_c > 0)
        c_ratio = numpy.median(caps[own] / estimate_c[own]) if own.any() else float("nan")
        d_ratio = numpy.median(delay_extracted[own] / delay_estimate[own]) if own.any() else float("nan")
        rc = fit_c[i] / table_c[i]
        rr = fit_r[i] / table_r[i]
        mark = ""
        if judged[i] and (abs(rc - 1) > args.tolerance or abs(rr - 1) > args.tolerance):
            failed.append(layer)
            mark = "  over tolerance"
        elif not judged[i]:
            mark = "  (too little wire to judge)"
        report.append(f"{layer:8s} {100 * share[i]:5.1f}% {table_c[i] * 1e3:9.4f} {fit_c[i] * 1e3:9.4f} {rc:8.3f} "
                      f"{table_r[i]:8.3f} {fit_r[i]:8.3f} {rr:8.3f} {own.sum():6d} {c_ratio:10.3f} {d_ratio:14.3f}{mark}")
    report.append("(C in fF/um, R in ohm/um; nets counted where one layer carries 80% of the wire)")
    for v, value in zip(via_names, fit_v):
        report.append(f"{v:8s} via: table {vias[v]:.2f} ohm, fit {value:.2f} ohm")
    corrected = numpy.abs(lengths @ fit_c - caps) / caps
    report.append(f"net capacitance: estimate from the table {100 * numpy.median(numpy.abs(estimate_c - caps) / caps):.1f}% "
                  f"off (median), from the fit {100 * numpy.median(corrected):.1f}%; "
                  f"total {estimate_c.sum():.2f} pF estimated, {caps.sum():.2f} pF extracted")

    with open(fitted_path, "w") as out:
        out.write("# per-layer R and C fitted to extraction by checks/correlation.py (kohm/um, pF/um)\n")
        for i, layer in enumerate(names):
            out.write(f"set_layer_rc -layer {layer} -resistance {fit_r[i] / 1000:.6g} -capacitance {fit_c[i]:.6g}\n")
        for v, value in zip(via_names, fit_v):
            out.write(f"set_layer_rc -via {v} -resistance {max(value, 0.0) / 1000:.6g}\n")
    report.append(f"fitted table written to {fitted_path}")

    # factors on the rules' nominal values for the set-up: the old factor times fit over table
    if args.fit_factors:
        factors = read_fit_factors(args.fit_factors)
        lost = [layer for layer in names if layer not in factors]
        if lost:
            fail_input(f"{args.fit_factors} has no factors for {' '.join(lost)}")
        total = {kind: sum(wire[kind].values()) for kind in wire}
        with open(args.fit_out, "w") as out:
            out.write("# generated by 'make layer-rc-fit' (checks/correlation.py): factors on the nominal R and C"
                      " of the kit's RC rules, and each layer's share of the routed wire\n")
            out.write("layer\tresistance\tcapacitance\tsignal_share\tclock_share\n")
            for i, layer in enumerate(names):
                r, c = factors[layer]
                if judged[i]:
                    r, c = r * fit_r[i] / table_r[i], c * fit_c[i] / table_c[i]
                out.write(f"{layer}\t{r:.4f}\t{c:.4f}\t{wire['signal'][layer] / total['signal']:.4f}"
                          f"\t{wire['clock'][layer] / total['clock']:.4f}\n")
        report.append(f"fitted factors written to {args.fit_out}")
    ok = not failed
    report.append(f"{'PASS' if ok else 'FAIL'} layer_rc    every judged layer's fit within {100 * args.tolerance:.0f}% of the table"
                  + (f" (over: {' '.join(failed)})" if failed else ""))
    return ok


def read_fit_factors(path):
    factors = {}
    rows = [line.rstrip("\n").split("\t") for line in open(need(path, "fitted factors")) if not line.startswith("#")]
    for row in rows[1:]:
        entry = dict(zip(rows[0], row))
        factors[entry["layer"]] = (float(entry["resistance"]), float(entry["capacitance"]))
    return factors


# (b) and (c) endpoints
def read_slack(path, what, clocks):
    """endpoint -> (clock, slack, startpoint) from endpoint_slack.tcl's list."""
    slack = {}
    for number, line in enumerate(open(need(path, what)), 1):
        parts = line.rstrip("\n").split("\t")
        if len(parts) != 4:
            fail_input(f"{path}:{number}: line not understood")
        endpoint, group, value, start = parts
        if group in clocks:
            slack[endpoint] = (group, float(value), start)
    if not slack:
        fail_input(f"{path} has no endpoint of {' or '.join(clocks)}")
    return slack


# path classes, the first that matches; ports have no hierarchy divider
CLASSES = [
    ("ports", lambda end, start: "/" not in end or "/" not in start),
    ("crossings", lambda end, start: re.search(r"_sync\.stage1", end)),
    ("SRAM DOUT registers", lambda end, start: "u_mem/" in start),
    ("SRAM inputs", lambda end, start: "u_mem/" in end),
    ("ACS loops", lambda end, start: re.search(r"\.u_(eq|dec)\.(metric|alpha|beta)", end)),
    ("LLR units", lambda end, start: re.search(r"\.u_eq\.(sum|least)|\.u_dec\.(stage|out_)", end)),
    ("multipliers", lambda end, start: re.search(r"\.u_(irc|ls|regen|chest|bm)\.", end)),
]


def path_class(end, start):
    return next((name for name, test in CLASSES if test(end, start)), "other logic")


def class_table(title, ends, earlier, later, clocks, report):
    """Offsets of earlier minus later slack by path class, with the share outside the window."""
    report.append(f"  {title}")
    report.append(f"    {'class':20s} {'ends':>5s} {'outside':>8s} {'median':>7s} {'p5':>7s} {'p95':>7s}")
    groups = {}
    for e in ends:
        if e in later:
            groups.setdefault(path_class(e, earlier[e][2]), []).append(
                (earlier[e][1] - later[e][1], WINDOW * clocks[earlier[e][0]]))
    for name in [c for c, _ in CLASSES] + ["other logic"]:
        if name not in groups:
            continue
        offsets = numpy.array([o for o, _ in groups[name]])
        outside = sum(abs(o) > w for o, w in groups[name])
        p5, median, p95 = numpy.percentile(offsets, [5, 50, 95])
        report.append(f"    {name:20s} {len(offsets):5d} {outside:8d} {median:+7.3f} {p5:+7.3f} {p95:+7.3f}")


def worst(slack, count=WORST):
    return sorted(slack, key=lambda e: slack[e][1])[:count]


def placement_window(args, clocks, routed, report):
    placed = read_slack(args.place_slack, "placement slack", clocks)
    ends = worst(placed)
    missing = [e for e in ends if e not in routed]
    offsets = numpy.array([placed[e][1] - routed[e][1] for e in ends if e in routed])
    limits = numpy.array([WINDOW * clocks[placed[e][0]] for e in ends if e in routed])
    outside = [(placed[e][1] - routed[e][1], e) for e in ends if e in routed
               and abs(placed[e][1] - routed[e][1]) > WINDOW * clocks[placed[e][0]]]
    report.append("")
    report.append(f"Placement against route: worst {len(ends)} endpoints at placement, slack placed minus routed (ns)")
    for clock, period in clocks.items():
        mine = [placed[e][1] - routed[e][1] for e in ends if e in routed and placed[e][0] == clock]
        report.append(f"  {clock:7s} {len(mine):5d} endpoints, window +-{WINDOW * period:.3f} ns: {percentiles(numpy.array(mine))}")
    class_table("by class, placement minus route:", ends, placed, routed, clocks, report)
    if args.cts_slack:
        clocked = read_slack(args.cts_slack, "clock-tree slack", clocks)
        class_table("by class, placement minus clock tree (ideal against built clocks):", ends, placed, clocked, clocks, report)
        class_table("by class, clock tree minus route (estimated against extracted wires):", ends, clocked, routed, clocks, report)
    outside.sort(key=lambda item: -abs(item[0]))
    for offset, endpoint in outside[:5]:
        report.append(f"  outside: {offset:+.3f} ns  {endpoint} (placed {placed[endpoint][1]:.3f}, routed {routed[endpoint][1]:.3f})")
    for endpoint in missing[:5]:
        report.append(f"  missing after route: {endpoint}")
    ok = not outside and not missing and len(offsets) > 0
    report.append(f"{'PASS' if ok else 'FAIL'} window      {len(ends) - len(outside) - len(missing)} of {len(ends)} within "
                  f"+-{100 * WINDOW:.0f}% of the period, {len(outside)} outside, {len(missing)} missing; mean offset "
                  f"{offsets.mean() if len(offsets) else float('nan'):+.3f} ns, largest {numpy.abs(offsets / limits).max() if len(offsets) else float('nan'):.2f} windows")
    return ok


def read_margins(path):
    margins = {}
    for line in open(need(path, "stage margins")):
        m = re.match(r"^MARGIN_(\w+?)_(clk|fe_clk)\s*=\s*(\S+)", line)
        if m:
            margins.setdefault(m.group(1), {})[m.group(2)] = float(m.group(3))
    return margins


def read_synthesis_paths(path, margin):
    """The synthesis report's endpoints, with the stage margin given back to their slack."""
    slack = {}
    for line in open(need(path, "synthesis path report")):
        m = re.match(r"^Endpoint (\S+), slack (\S+)", line)
        if m:
            slack.setdefault(m.group(1), float(m.group(2)))
    if not slack:
        fail_input(f"{path} lists no endpoint")
    return slack, margin


def stage_margins(args, clocks, routed, report):
    margins = read_margins(args.margins)
    report.append("")
    report.append(f"Stage margins: slack that each stage's worst {WORST} endpoints of each clock lose by extracted route (ns), against the margin")
    report.append(f"  {'stage':6s} {'clock':7s} {'ends':>5s} {'margin':>7s} {'median':>7s} {'p90':>7s} {'p95':>7s} {'max':>7s}")
    ok = True
    stages = []
    if args.synth_paths:
        stages.append("synth")
    stages += [stage for stage, path in (("place", args.place_slack), ("cts", args.cts_slack)) if path]
    for stage in stages:
        if stage not in margins:
            report.append(f"  {stage}: no margin in {args.margins}")
            ok = False
            continue
        if stage == "synth":
            synthesized, _ = read_synthesis_paths(args.synth_paths, None)
            # synthesis ran with its own margin in the uncertainty; the clock is taken from the route
            slack = {}
            for e, s in synthesized.items():
                if e in routed:
                    group = routed[e][0]
                    slack[e] = (group, s + margins["synth"][group], routed[e][2])
        else:
            slack = read_slack(args.place_slack if stage == "place" else args.cts_slack, f"{stage} slack", clocks)
        for clock in clocks:
            # each clock's own worst endpoints, all of them where it has fewer
            ends = worst({e: value for e, value in slack.items() if value[0] == clock})
            loss = numpy.array([slack[e][1] - routed[e][1] for e in ends if e in routed])
            if not len(loss):
                continue
            margin = margins[stage][clock]
            covered = loss.max() <= margin
            ok &= bool(covered)
            p90, p95 = numpy.percentile(loss, [90, 95])
            report.append(f"  {stage:6s} {clock:7s} {len(loss):5d} {margin:7.3f} {numpy.median(loss):+7.3f} "
                          f"{p90:+7.3f} {p95:+7.3f} {loss.max():+7.3f}{'' if covered else '  not covered'}")
    report.append(f"{'PASS' if ok else 'FAIL'} margins     every stage's margin covers the largest loss of its worst endpoints")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json (clock periods)")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--routed-def")
    parser.add_argument("--spef")
    parser.add_argument("--route-slack")
    parser.add_argument("--place-slack")
    parser.add_argument("--cts-slack")
    parser.add_argument("--synth-paths")
    parser.add_argument("--margins")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fitted", help="where the fitted table goes; default beside the report")
    parser.add_argument("--fit-factors", help="the set-up's factors on the rules (flow/layer_rc_fit.tsv)")
    parser.add_argument("--fit-out", help="where the new factors go; default beside the report")
    args = parser.parse_args()

    clocks = {c["port"]: float(c["period_ns"]) for c in json.load(open(args.design))["clocks"]}
    report = []
    fitted = args.fitted or os.path.join(os.path.dirname(os.path.abspath(args.out)), "layer_rc_fitted.tcl")
    args.fit_out = args.fit_out or os.path.splitext(os.path.abspath(args.out))[0] + "_layer_rc_fit.tsv"
    results = [layer_table(args, report, fitted)]
    routed = read_slack(args.route_slack, "extracted route slack", clocks)
    results.append(placement_window(args, clocks, routed, report))
    results.append(stage_margins(args, clocks, routed, report))

    failed = results.count(False)
    report.append(f"{'FAILED' if failed else 'PASSED'}: {failed} of {len(results)} correlation targets missed")
    with open(args.out, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
