#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import statistics
import sys


def read_slack(path):
    slack = {}
    for row in csv.reader(open(path), delimiter="\t"):
        if len(row) != 4:
            sys.exit(f"tail_nets: unparsed line in {path}: {row}")
        if row[1] == "clk":
            slack[row[0]] = (float(row[2]), row[3])
    return slack


def select(args):
    place, cts, route = read_slack(args.place), read_slack(args.cts), read_slack(args.route)
    periods = {c["port"]: float(c["period_ns"]) for c in json.load(open(args.design))["clocks"]}
    window = 0.05 * periods["clk"]
    worst = sorted(place, key=lambda e: place[e][0])[:1000]
    missing = [e for e in worst if e not in route or e not in cts]
    if missing:
        sys.exit(f"tail_nets: {len(missing)} endpoints without routed or clock-tree slack, first {missing[0]}")
    outside = [e for e in worst if abs(place[e][0] - route[e][0]) > window]
    largest = sorted(worst, key=lambda e: route[e][0] - place[e][0])[:args.count]
    with open(args.out, "w") as out:
        for e in dict.fromkeys(outside + largest):
            out.write(f"{e}\t{place[e][0] - route[e][0]:.3f}\t{place[e][0] - cts[e][0]:.3f}\t{cts[e][0] - route[e][0]:.3f}\n")
    print(f"tail_nets: {len(outside)} endpoints outside +-{window:.3f} ns, {args.count} largest losses, written to {args.out}")


def unescape(name):
    return name.replace("\\", "")


def components(path):
    location, inside = {}, False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return location
        elif inside:
            m = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if m:
                location[unescape(m.group(1))] = (int(m.group(3)), int(m.group(4)))
    sys.exit(f"tail_nets: no COMPONENTS section in {path}")


def nets(path, wanted):
    found, inside, text = {}, False, ""
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            return found
        if not inside:
            continue
        text += line
        if not line.rstrip().endswith(";"):
            continue
        block, text = text, ""
        m = re.match(r"\s*- (\S+)", block)
        if not m or unescape(m.group(1)) not in wanted:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        length = collections.Counter()
        for segment in re.split(r"\+ ROUTED|NEW", block)[1:]:
            layer = segment.split()[0]
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        found[unescape(m.group(1))] = (pins, length)
    sys.exit(f"tail_nets: no NETS section in {path}")


def coupling(path, wanted):
    names, ground, coupled = {}, collections.Counter(), collections.Counter()
    net, section = None, None
    for line in open(path):
        if line.startswith("*D_NET"):
            field = line.split()[1]
            name = names.get(field, unescape(field))
            net, section = (name if name in wanted else None), None
        elif re.match(r"\*\d+ ", line) and net is None and section is None:
            key, name = line.split(None, 1)
            names[key] = unescape(name.strip())
        elif net is None:
            continue
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                coupled[net] += float(fields[3])
            elif len(fields) == 3:
                ground[net] += float(fields[2])
            else:
                sys.exit(f"tail_nets: unparsed capacitance line in {path}: {line.strip()}")
    return ground, coupled


def half_perimeter(pins, location):
    points = [location[unescape(inst)] for inst, _ in pins if unescape(inst) in location]
    if len(points) < 2:
        return float("nan")
    xs, ys = zip(*points)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


def report(args):
    losses = {}
    for line in open(args.ends):
        endpoint, loss, placement, route = line.rstrip("\n").split("\t")
        losses[endpoint] = (float(loss), float(placement), float(route))
    paths, endpoint = collections.OrderedDict(), None
    for line in open(args.paths):
        if line.startswith("ENDPOINT "):
            endpoint = line.split()[1]
            paths[endpoint] = []
            continue
        m = re.match(r"\s+\d+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [\^v] (\S+) \((\S+)\)", line)
        if m and endpoint:
            paths[endpoint].append({"pin": m.group(3), "cell": m.group(4), "cap": float(m.group(1)), "delay": float(m.group(2))})
            continue
        m = re.match(r"\s+(\S+) \(net\)", line)
        if m and endpoint and paths[endpoint]:
            paths[endpoint][-1]["net"] = unescape(m.group(1))
    if set(paths) != set(losses):
        sys.exit(f"tail_nets: {len(losses)} endpoints asked, {len(paths)} paths reported")
    wanted = {stage["net"] for path in paths.values() for stage in path if "net" in stage}
    placed_at, routed_at = components(args.placed_def), components(args.routed_def)
    placed_nets, routed_nets = nets(args.placed_def, wanted), nets(args.routed_def, wanted)
    ground, coupled = coupling(args.spef, wanted)

    out = open(args.out, "w")
    out.write("Endpoints outside the window and the largest placement losses, worst routed path of each (slow corner)\n")
    out.write("loss = placed minus routed slack; place->cts and cts->route split it (ns). Nets over 100 um or stages over 0.25 ns:\n")
    out.write("routed length, half-perimeter of its cells at placement and after routing, detour (length / routed\n")
    out.write("half-perimeter), coupling share of the extracted capacitance, length per layer (um)\n\n")
    rows, groups = [], collections.defaultdict(list)
    for endpoint, path in paths.items():
        loss, placement, route = losses[endpoint]
        m = re.match(r"(u_engine0\.)?(u_\w+(?:\.u_\w+)?)\.(\w+)", endpoint)
        group = f"{m.group(2)}.{m.group(3)}" if m else endpoint
        groups[group].append((loss, placement, route))
        out.write(f"{endpoint}  loss {loss:+.3f}  place->cts {placement:+.3f}  cts->route {route:+.3f}\n")
        for stage in path:
            net = stage.get("net")
            if net not in routed_nets:
                continue
            pins, length = routed_nets[net]
            total = sum(length.values()) / 1000
            routed_span = half_perimeter(pins, routed_at)
            placed_span = half_perimeter(placed_nets[net][0], placed_at) if net in placed_nets else float("nan")
            capacitance = ground[net] + coupled[net]
            share = coupled[net] / capacitance if capacitance else float("nan")
            rows.append((total, routed_span, share))
            if total > 100 or stage["delay"] > 0.25:
                layers = " ".join(f"{name}:{value / 1000:.0f}" for name, value in sorted(length.items()))
                detour = total / routed_span if routed_span else float("nan")
                out.write(f"  {stage['cell']:22s} {stage['delay']:.3f} ns {stage['cap']:.3f} pF  {net[:36]:36s} {total:5.0f} um"
                          f"  span {placed_span:5.0f}/{routed_span:5.0f}  detour {detour:.2f}  coupling {share:.2f}  {layers}\n")
    out.write("\nby register group\n")
    out.write(f"  {'group':28s} {'ends':>4s} {'loss':>13s} {'place->cts':>11s} {'cts->route':>11s}\n")
    for group, values in sorted(groups.items(), key=lambda item: -max(v[0] for v in item[1])):
        count = len(values)
        out.write(f"  {group:28s} {count:4d} {min(v[0] for v in values):.3f}-{max(v[0] for v in values):.3f}"
                  f" {sum(v[1] for v in values) / count:+11.3f} {sum(v[2] for v in values) / count:+11.3f}\n")
    long = [r for r in rows if r[0] > 100 and r[1] > 0]
    out.write(f"\n{len(rows)} nets on these paths, {len(long)} over 100 um")
    if long:
        out.write(f": median detour {statistics.median(r[0] / r[1] for r in long):.2f},"
                  f" median coupling share {statistics.median(r[2] for r in long):.2f}")
    out.write("\n")
    out.close()
    print(open(args.out).read())


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
choose = commands.add_parser("ends")
choose.add_argument("--place", required=True)
choose.add_argument("--cts", required=True)
choose.add_argument("--route", required=True)
choose.add_argument("--design", required=True)
choose.add_argument("--count", type=int, default=20)
choose.add_argument("--out", required=True)
describe = commands.add_parser("nets")
for name in ("ends", "paths", "placed-def", "routed-def", "spef", "out"):
    describe.add_argument(f"--{name}", required=True)
args = parser.parse_args()
select(args) if args.command == "ends" else report(args)
