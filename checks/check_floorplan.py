#!/usr/bin/env python3
"""Holds a placed Clinker-TIC (DEF) and the flow's settings to the floorplan and scan targets.

    python3 checks/check_floorplan.py build/clinker_tic/place.def [--config flow/config.mk]

Checks, each printed as PASS or FAIL with its figures; exits 1 on any FAIL:
  utilization   (cells with scan flops + macros) / (core - keep-out) within UTIL_BAND of FP_UTIL (0.62)
  keepout       a 300 x 300 um placement blockage at the core's northeast corner, obstructions on
                Metal1-Metal5 over it, and no cell or macro inside
  pins          s_axis_* on the west edge, m_axis_* on the east edge, nothing in the keep-out
  macros        the rows by instance name, west to east, with their orientation: N (landing stores,
                R0, flush north), M (sample and LLR stores, R0, pin edges level, below the output
                buffer), S (metric stores, MX, flush south), E (output buffer, R0, flush east under
                the keep-out)
  scan          16 chains traced from scan_in[k] through SCD/Q to scan_out[k]; each within one clock
                domain, at most SCAN_MAX_LENGTH flops, not ending on a synchronizer's first stage,
                and every scan flop on a chain
  sram_regs     each SRAM DOUT pin feeds one register, within 50 um of the pin
  layers        the flow routes signals on Metal1-Metal5 only (MIN/MAX_ROUTING_LAYER); no signal
                wire of the DEF above Metal5
Only the DEF and the kit's LEFs are read (cell and macro sizes); no EDA tool is needed.
"""
import argparse
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROWS = {  # west to east
    "N": ["u_landing0", "u_landing1"],
    "M": ["u_engine0.u_sample0", "u_engine0.u_sample1", "u_engine0.u_llr"],
    "S": ["u_engine0.u_metric0", "u_engine0.u_metric1", "u_engine0.u_metric2"],
    "E": ["u_outbuf"],
}
ORIENT = {"N": "N", "M": "N", "S": "FS", "E": "N"}          # DEF: N = R0, FS = MX
MACROS = sum(len(names) for names in ROWS.values())
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
SYNC_FIRST = re.compile(r"sync\.stage1")
UTIL_BAND = 0.04
SRAM_REG_UM = 50


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for m in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            s = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", m.group(2))
            if s:
                sizes[m.group(1)] = (float(s.group(1)), float(s.group(2)))
    return sizes


def lef_pins(path):
    """macro -> {pin: (x0, y0, x1, y1)} of the first rectangle of each signal pin."""
    found = {}
    for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        pins = {}
        for p in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", m.group(2), re.S | re.M):
            r = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", p.group(2))
            if r:
                pins[p.group(1)] = tuple(float(v) for v in r.groups())
        found[m.group(1)] = pins
    return found


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    m = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return m.group(1) if m else ""


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = []
        for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, nx, ny, sx, sy = (int(v) for v in m.groups()[1:])
            self.rows.append((m.group(1), x / self.dbu, y / self.dbu, nx * sx / self.dbu, ny))
        self.comps = {}
        for st in statements(section(text, "COMPONENTS")):
            m = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", st, re.S)
            if m:
                self.comps[unescape(m.group(1))] = (m.group(2), int(m.group(3)) / self.dbu, int(m.group(4)) / self.dbu, m.group(5))
            else:
                m = re.match(r"-\s+(\S+)\s+(\S+)", st)
                self.comps[unescape(m.group(1))] = (m.group(2), None, None, None)
        self.pins = {}
        for st in statements(section(text, "PINS")):
            name = unescape(st.split()[1])
            net = re.search(r"\+ NET (\S+)", st)
            layer = re.search(r"\+ LAYER (\S+)", st)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", st)
            self.pins[name] = (unescape(net.group(1)) if net else name,
                               layer.group(1) if layer else None,
                               (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None)
        self.blockages = []
        for st in statements(section(text, "BLOCKAGES")):
            kind = "placement" if "PLACEMENT" in st.split("RECT")[0] else re.search(r"LAYER (\S+)", st).group(1)
            for r in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", st):
                self.blockages.append((kind, [int(v) / self.dbu for v in r.groups()]))
        # supply wiring: (layer, box) of each wire and via of the special nets
        self.special = []
        for st in statements(section(text, "SPECIALNETS")):
            for m in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                 r"(?:\(\s*(\S+)\s+(\S+)\s*\)|(\S+))", st):
                layer, width, x, y, x2, y2, via = m.groups()
                x, y, w = int(x), int(y), int(width)
                if via:
                    v = re.search(r"via(\d)_(\d)", via, re.I)
                    lower = int(v.group(1)) if v else 9
                    layer = f"Metal{lower}" if lower <= 5 else "TopVia"
                    box = (x - 1000, y - 1000, x + 1000, y + 1000)
                else:
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    box = (min(x, x2) - w // 2, min(y, y2) - w // 2, max(x, x2) + w // 2, max(y, y2) + w // 2)
                self.special.append((layer, tuple(v / self.dbu for v in box)))
        self.nets = {}
        self.wired_layers = set()
        for st in statements(section(text, "NETS")):
            head = st.split()
            name = unescape(head[1])
            conns = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", st.split("+")[0])]
            self.nets[name] = conns
            self.wired_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", st))


class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:12s} {text}")
        if not ok:
            self.failed += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_config(path):
    cfg = {}
    for line in open(path):
        m = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??:?=\s*(.*?)\s*$", line)
        if m:
            cfg[m.group(1)] = m.group(2)
    return cfg


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("def_file")
    ap.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    args = ap.parse_args()
    cfg = read_config(args.config)
    util_target = float(cfg.get("FP_UTIL", "0.62"))
    keep = float(cfg.get("FP_KEEPOUT", "300"))
    max_len = int(cfg.get("SCAN_MAX_LENGTH", "1500"))
    fe_chains = [int(c) for c in cfg.get("SCAN_FE_CHAINS", "15").split()]

    lefs = [os.path.join(PDK, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(PDK, "sg13g2_sram/lef", f) for f in os.listdir(os.path.join(PDK, "sg13g2_sram/lef"))
             if f.endswith(".lef") and "RM_IHPSG13" in f]
    sizes = lef_sizes(lefs)
    d = Def(args.def_file)
    c = Checker()

    # Rows are one site high: their extent is the core.
    rows = [(x, y, x + w, y + n * sizes[site][1]) for site, x, y, w, n in d.rows]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    macros = {n: v for n, v in d.comps.items() if v[0].startswith("RM_IHPSG13")}

    # keep-out
    # Rows stop at the keep-out, so the core's east edge and top are those of all rows.
    ko = (core[2] - keep, core[3] - keep, core[2], core[3])
    place_blk = [b for k, b in d.blockages if k == "placement" and all(abs(b[i] - ko[i]) < 1.0 for i in range(4))]
    layers = {k for k, b in d.blockages if k != "placement" and all(abs(b[i] - ko[i]) < 1.0 for i in range(4))}
    inside = []
    for name, (master, x, y, orient) in d.comps.items():
        if x is None or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlap((x, y, x + w, y + h), ko):
            inside.append(name)
    need = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    # the grid: no Metal1-Metal5 wire or via over the keep-out (its edge excepted)
    shrunk = (ko[0] + 0.5, ko[1] + 0.5, ko[2] - 0.5, ko[3] - 0.5)
    grid_inside = sorted({layer for layer, box in d.special if layer in need and overlap(box, shrunk)})
    c.result("keepout", bool(place_blk) and need <= layers and not inside and not grid_inside,
             f"box {ko[0]:.1f} {ko[1]:.1f} {ko[2]:.1f} {ko[3]:.1f}: placement blockage {'yes' if place_blk else 'NO'}, "
             f"obstructions on {' '.join(sorted(layers)) or 'none'}{'' if need <= layers else ' (missing ' + ' '.join(sorted(need - layers)) + ')'}, "
             f"{len(inside)} instances inside{': ' + ' '.join(inside[:5]) if inside else ''}, "
             f"supply wiring inside on {' '.join(grid_inside) or 'no Metal1-Metal5 layer'}")

    # utilization
    cell_area = macro_area = 0.0
    physical = re.compile(r"fill|decap|antenna|tap", re.I)
    for name, (master, *_ ) in d.comps.items():
        if master not in sizes or physical.search(master):
            continue
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += w * h
        else:
            cell_area += w * h
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    util = (cell_area + macro_area) / (core_area - keep * keep)
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    c.result("utilization", abs(util - util_target) <= UTIL_BAND and abs(util_target - 0.62) < 0.005,
             f"{100 * util:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over core {core_area:.0f} less "
             f"keep-out; FP_UTIL {util_target}, band +-{UTIL_BAND}); core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
             f"aspect {aspect:.2f}")

    # pins
    bad = []
    for name, (net, layer, at) in d.pins.items():
        if at is None:
            bad.append(f"{name} unplaced")
            continue
        x, y = at
        if name.startswith("s_axis_") and abs(x - d.die[0]) > 1.0:
            bad.append(f"{name} not west")
        if name.startswith("m_axis_") and abs(x - d.die[2]) > 1.0:
            bad.append(f"{name} not east")
        if ko[0] - 1 <= x <= d.die[2] + 1 and ko[1] - 1 <= y <= d.die[3] + 1:
            bad.append(f"{name} in the keep-out")
    c.result("pins", not bad, f"{len(d.pins)} pins; s_axis_* west, m_axis_* east"
             + (": " + ", ".join(bad[:8]) if bad else ""))

    # macros
    def find(short):
        hits = [n for n in macros if n.endswith(short + ".u_mem")]
        return hits[0] if len(hits) == 1 else None

    problems = []
    found = {row: [find(s) for s in names] for row, names in ROWS.items()}
    for row, names in found.items():
        for short, n in zip(ROWS[row], names):
            if n is None:
                problems.append(f"{short} not found")
    if not problems:
        def box(n):
            master, x, y, orient = macros[n]
            w, h = sizes[master]
            return (x, y, x + w, y + h)
        m_bottom = box(found["M"][0])[1]
        e_box = box(found["E"][0])
        s_top = max(box(n)[3] for n in found["S"])
        for row, names in found.items():
            xs = []
            for short, n in zip(ROWS[row], names):
                b = box(n)
                in_row = {"N": abs(b[3] - core[3]) < 1, "S": abs(b[1] - core[1]) < 1,
                          "M": abs(b[1] - m_bottom) < 0.01 and s_top < b[1] and b[3] < e_box[1],
                          "E": abs(b[2] - core[2]) < 1 and b[3] <= ko[1]}[row]
                if not in_row:
                    problems.append(f"{short} not in row {row}")
                if macros[n][3] != ORIENT[row]:
                    problems.append(f"{short} is {macros[n][3]}, row {row} wants {ORIENT[row]}")
                xs.append(b[0])
            if xs != sorted(xs):
                problems.append(f"row {row} not in west-to-east order")
        if box(found["N"][-1])[2] > ko[0]:
            problems.append("row N reaches into the keep-out")
    c.result("macros", not problems and len(macros) == MACROS,
             f"{len(macros)} macros (want {MACROS}), rows N M S E" + (": " + "; ".join(problems) if problems else ""))

    # scan
    pins_of = {}
    for net, conns in d.nets.items():
        for inst, pin in conns:
            pins_of.setdefault(inst, {})[pin] = net
    loads = {net: conns for net, conns in d.nets.items()}
    port_net = {name: v[0] for name, v in d.pins.items()}
    scan_flops = {n for n, v in d.comps.items() if SCAN_FLOPS.match(v[0])}

    def driver_input(inst):
        pins = pins_of.get(inst, {})
        for p in ("CLK", "A"):
            if p in pins:
                return pins[p]
        return None

    net_driver = {}
    for net, conns in d.nets.items():
        for inst, pin in conns:
            if inst != "PIN" and pin in ("X", "Y", "GCLK", "Q"):
                net_driver[net] = inst

    def clock_of(inst):
        net = pins_of.get(inst, {}).get("CLK")
        for _ in range(64):
            if net is None:
                return "?"
            ports = [p for i, p in d.nets.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            drv = net_driver.get(net)
            if drv is None:
                return "?"
            net = driver_input(drv)
        return "?"

    buffer = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
    inverter = re.compile(r"^sg13g2_inv_\d+$")

    def through_buffers(net):
        """The net and every net that carries its value through buffers (repair, hold
        cells) and pairs of inverters (repair shares a net of the same value)."""
        found, seen, todo = [net], {(net, 0)}, [(net, 0, 0)]
        while todo:
            n, parity, depth = todo.pop()
            if depth > 12:
                continue
            for inst, pin in loads.get(n, []):
                if inst == "PIN" or pin != "A":
                    continue
                master = d.comps.get(inst, ("",))[0]
                flip = 1 if inverter.match(master) else 0 if buffer.match(master) else None
                if flip is None:
                    continue
                out = pins_of.get(inst, {}).get("Y" if flip else "X")
                key = (out, parity ^ flip)
                if out and key not in seen:
                    seen.add(key)
                    todo.append((out, parity ^ flip, depth + 1))
                    if parity ^ flip == 0:
                        found.append(out)
        return found

    chains, faults, on_chain = {}, [], set()
    for k in range(16):
        net = port_net.get(f"scan_in[{k}]")
        order = []
        while net is not None and len(order) <= 20000:
            nxt = [i for n in through_buffers(net) for i, p in loads.get(n, []) if p == "SCD"]
            if not nxt:
                break
            inst = nxt[0]
            order.append(inst)
            net = pins_of.get(inst, {}).get("Q")
        # the last flop's Q reaches scan_out[k], through a buffer at most
        out_net = port_net.get(f"scan_out[{k}]")
        ok_end = False
        if net is not None and out_net is not None:
            ok_end = out_net in through_buffers(net)
        domains = {clock_of(i) for i in order}
        chains[k] = order
        on_chain.update(order)
        want = "fe_clk" if k in fe_chains else "clk"
        if not order:
            faults.append(f"chain {k} empty")
            continue
        if not ok_end:
            faults.append(f"chain {k} does not reach scan_out[{k}]")
        if domains != {want}:
            faults.append(f"chain {k} on {' '.join(sorted(domains))}, wants {want}")
        if len(order) > max_len:
            faults.append(f"chain {k} has {len(order)} flops > {max_len}")
        if SYNC_FIRST.search(order[-1]):
            faults.append(f"chain {k} ends on a synchronizer first stage {order[-1]}")
    left = scan_flops - on_chain
    if left:
        faults.append(f"{len(left)} scan flops on no chain, e.g. {sorted(left)[0]}")
    lengths = [len(chains[k]) for k in range(16)]
    c.result("scan", not faults, f"16 chains, lengths {min(lengths)}-{max(lengths)} (limit {max_len}), "
             f"{len(scan_flops)} scan flops" + (": " + "; ".join(faults[:6]) if faults else ""))

    # SRAM DOUT registers
    # Each DOUT pin feeds one register within SRAM_REG_UM of the pin (plan: 50 um).
    far, buffered, count = [], [], 0
    pin_cache = {}
    for name, (master, x, y, orient) in macros.items():
        if master not in pin_cache:
            pin_cache.update(lef_pins(os.path.join(PDK, "sg13g2_sram/lef", master + ".lef")))
        w, h = sizes[master]
        for pin, net in pins_of.get(name, {}).items():
            if "DOUT" not in pin or pin not in pin_cache[master]:
                continue
            x0, y0, x1, y1 = pin_cache[master][pin]
            px = x + (x0 + x1) / 2
            py = y + ((y0 + y1) / 2 if orient == "N" else h - (y0 + y1) / 2)
            for inst, p in d.nets.get(net, []):
                if inst in (name, "PIN"):
                    continue
                count += 1
                im, ix, iy, _ = d.comps[inst]
                iw, ih = sizes.get(im, (0, 0))
                dist = abs(ix + iw / 2 - px) + abs(iy + ih / 2 - py)
                if not SCAN_FLOPS.match(im):
                    buffered.append(f"{name}/{pin} -> {im}")
                elif dist > SRAM_REG_UM:
                    far.append((dist, f"{name}/{pin}"))
    far.sort(reverse=True)
    c.result("sram_regs", not far and not buffered,
             f"{count} DOUT loads; {len(far)} registers over {SRAM_REG_UM} um from their pin"
             + (f" (worst {far[0][0]:.0f} um at {far[0][1]})" if far else "")
             + (f"; {len(buffered)} DOUT nets reach no register directly, e.g. {buffered[0]}" if buffered else ""))

    # routing layers
    lo, hi = cfg.get("MIN_ROUTING_LAYER", "?"), cfg.get("MAX_ROUTING_LAYER", "?")
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    above = sorted(l for l in d.wired_layers if l not in allowed and not l.startswith("Via") and l != "TopVia1")
    c.result("layers", hi == "Metal5" and lo in allowed and not above,
             f"flow routes {lo}-{hi}; signal wiring in the DEF on {' '.join(sorted(d.wired_layers)) or 'none yet'}"
             + (f" (above Metal5: {' '.join(above)})" if above else ""))

    print(f"{'FAILED' if c.failed else 'PASSED'}: {c.failed} of 7 checks failed")
    return 1 if c.failed else 0


if __name__ == "__main__":
    sys.exit(main())
