#!/usr/bin/env python3
"""Technology set-up for Clinker-TIC, generated at build time from the installed kit.

Reads the IHP SG13G2 standard-cell Liberty and LEF, the SRAM LEFs, the ORFS
platform's config.mk and the kit's OpenRCX rules, and writes into OUT_DIR:

  dont_use.txt         cells that place-and-route must not choose
  dont_use_synth.txt   the same, plus cells that only later steps may bring in
  cts_buffers.txt      clock-tree buffers (root first)
  hold_cells.txt       delay cells for hold repair
  scan_map.txt         flop -> scan twin (same pins plus SCD/SCE, same drive)
  tech.mk              all of the above as make variables, plus fill, tie, antenna
  tracks.tcl           routing tracks: 0.48 x / 0.42 y on Metal1-Metal5
  layer_rc.tcl         per-layer R and C for pre-route estimates (the RC rules at the
                       slow and fast corners, times the factors of flow/layer_rc_fit.tsv)
  margins.mk           setup margin by stage, stepping down to sign-off (the table
                       below, or a level's own, third argument)
  macros.txt           macro name, width and height in um

The kit is only restricted, never changed: nothing is copied or edited.
Usage: techsetup.py OUT_DIR [LAYER_RC_FIT [STAGE_MARGINS]]
"""
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SLOW_LIB = os.path.join(PDK, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
CELL_LEF = os.path.join(PDK, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")
RC_RULES = os.path.join(os.path.dirname(PDK), "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
RC_FIT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layer_rc_fit.tsv")
# A level whose routing is denser than the flat block's gets its own factors on the
# kit's table (second argument).
# Sign-off extracts with RC_RULES and scales all capacitance by these at its corners.
CAP_SCALE = {"slow": 1.12, "fast": 0.88}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Sign-off setup uncertainty (limits file) and the extra margin each stage adds on top,
# in ns. Each margin is the largest slack that the stage's worst 1,000 endpoints of
# the clock (all 562 on fe_clk) lost by extracted route on either of two layouts
# drawn with the placer's seeds 1 and 2 (runs C20 and C21), plus the spread between
# the two, rounded up; no stage keeps less than the one after it. Synthesis reads
# its paths slower than the route (a loss of -0.45 ns at most), so it takes the
# placement's margin.
SIGNOFF_UNCERTAINTY = {"clk": 0.235, "fe_clk": 0.29}
STAGE_EXTRA = [             # stage, extra setup margin on clk, on fe_clk
    ("synth", 0.43, 1.03),
    ("place", 0.43, 1.03),
    ("cts",   0.39, 0.98),
    ("route", 0.00, 0.00),  # sign-off uncertainty only
]


def liberty_cells(path):
    """name -> dict(area, pins, functions, ff, latch, test, icg) from a Liberty file."""
    text = open(path).read()
    cells = {}
    heads = list(re.finditer(r'\n  cell \("?(\w+)"?\) \{', text))
    for i, head in enumerate(heads):
        body = text[head.end():heads[i + 1].start() if i + 1 < len(heads) else len(text)]
        cells[head.group(1)] = {
            "area": float(re.search(r"area : ([\d.]+)", body).group(1)),
            "pins": re.findall(r'\n    pin \("?(\w+)"?\)', body),
            "functions": re.findall(r'function : "([^"]+)"', body),
            "ff": re.search(r"\n    ff ?\(", body) is not None,
            "latch": re.search(r"\n    latch ?\(", body) is not None,
            "test": "test_cell" in body,
            "icg": re.search(r'clock_gating_integrated_cell : "([^"]+)"', body),
        }
    return cells


def lef_classes(path):
    """macro name -> (class words, width, height)."""
    found = {}
    for m in re.finditer(r"MACRO (\S+)(.*?)END \1", open(path).read(), re.S):
        cls = re.search(r"CLASS ([^;]+);", m.group(2)).group(1).split()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
        found[m.group(1)] = (cls, float(size.group(1)), float(size.group(2)))
    return found


def platform_dont_use():
    """The platform's own DONT_USE_CELLS block."""
    text = open(os.path.join(PLATFORM, "config.mk")).read()
    block = re.search(r"DONT_USE_CELLS \+= \\\n((?:.*\\\n)*.*)\n", text).group(1)
    return block.replace("\\", " ").split()


def rc_tables(path):
    """{(layer, kind, env): rows} from an OpenRCX rules file."""
    lines = open(path).read().split("\n")
    tables, i = {}, 0
    while i < len(lines):
        m = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) ?(.*)$", lines[i].strip())
        if m and i + 1 < len(lines) and lines[i + 1].startswith("DIST"):
            rows, i = [], i + 2
            while not lines[i].startswith("END"):
                rows.append([float(x) for x in lines[i].split()])
                i += 1
            tables[(int(m.group(1)), m.group(2), m.group(3).strip())] = rows
        i += 1
    return tables


def layer_rc(tables):
    """Per routing layer (1..5): R in kohm/um and C in pF/um for a minimum-width wire.

    R is the rules' resistance of the minimum width. C is that of a wire routed
    between the layers below and above it (OVER n-1 UNDER n+1; Metal1 under
    Metal2), at the spacing that the tracks leave (pitch less width), with a
    neighbour on the next track on each side half of the time: ground and fringe
    plus half the coupling to both sides, interpolated between the rules' rows.
    These are the nominal values that the fitted factors multiply.
    """
    pitch = {1: 0.42, 2: 0.48, 3: 0.42, 4: 0.48, 5: 0.42}     # tracks across each layer's direction
    width = {1: 0.16, 2: 0.20, 3: 0.20, 4: 0.20, 5: 0.20}     # minimum widths (technology LEF)
    result = {}
    for n in range(1, 6):
        res = tables[(n, "RESOVER", "0")][0][3]
        key = (1, "UNDER", "2") if n == 1 else (n, "OVER", f"{n - 1} UNDER {n + 1}")
        if key not in tables:                                   # Metal5: nothing above among the signal layers
            key = (n, "OVER", str(n - 1))
        rows = sorted(tables[key])
        s = pitch[n] - width[n]
        lo = max((r for r in rows if r[0] <= s), key=lambda r: r[0], default=rows[0])
        hi = min((r for r in rows if r[0] >= s), key=lambda r: r[0], default=rows[-1])
        t = 0.0 if hi[0] == lo[0] else (s - lo[0]) / (hi[0] - lo[0])
        coupling = lo[1] + t * (hi[1] - lo[1])
        ground = lo[2] + t * (hi[2] - lo[2])
        result[f"Metal{n}"] = (res, ground + 0.5 * 2 * coupling)
    return result


def read_fit(path):
    """layer -> (R factor, C factor), and the wire share of each layer for signals and clocks."""
    factors, shares = {}, {"signal": {}, "clock": {}}
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    head = rows[0]
    for row in rows[1:]:
        entry = dict(zip(head, row))
        layer = entry["layer"]
        factors[layer] = (float(entry["resistance"]), float(entry["capacitance"]))
        shares["signal"][layer] = float(entry["signal_share"])
        shares["clock"][layer] = float(entry["clock_share"])
    return factors, shares


def read_stage_margins(path):
    """A level's own margins: stage, clk, fe_clk per line (make stage-margins)."""
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields == ["stage", "clk", "fe_clk"]:
            continue
        if len(fields) != 3:
            sys.exit(f"techsetup: {path}: line not understood: {line.rstrip()}")
        rows.append((fields[0], float(fields[1]), float(fields[2])))
    if [r[0] for r in rows] != [r[0] for r in STAGE_EXTRA]:
        sys.exit(f"techsetup: {path} must give the stages {', '.join(r[0] for r in STAGE_EXTRA)} in that order")
    return rows


def main(out, fit=RC_FIT, margins=None):
    os.makedirs(out, exist_ok=True)
    lib = liberty_cells(SLOW_LIB)
    lef = lef_classes(CELL_LEF)

    # cells that nothing may choose
    # The platform's bars, but the scan clock gate sg13g2_slgcp_1 stays free: the
    # RTL instantiates it and synthesis may infer more gates of it.
    bar = set(platform_dont_use()) - {"sg13g2_slgcp_1"}
    bar |= {c for c, v in lib.items() if v["icg"] and "SCE" not in v["pins"]}   # gates without test enable
    bar |= {c for c, v in lib.items() if re.search(r"_(ebufn|einvn)_", c)}      # three-state drivers
    bar |= {c for c, v in lib.items() if not v["functions"] and v["pins"] and not v["ff"]
            and "ANTENNACELL" not in lef.get(c, ([],))[0]}                      # bus holder (sighold)
    # cells that only later steps bring in
    scan = {c for c, v in lib.items() if v["ff"] and v["test"]}
    hold = sorted((c for c, v in lib.items() if "dlygate" in c), key=lambda c: lib[c]["area"])
    physical = {c for c, (cls, _, _) in lef.items() if cls[:2] in (["CORE", "SPACER"], ["CORE", "ANTENNACELL"])}
    synth_bar = bar | scan | set(hold) | physical

    # scan twins: same pins plus SCD/SCE, same drive suffix
    scan_map = {}
    for flop, v in lib.items():
        if not v["ff"] or v["test"]:
            continue
        want = set(v["pins"]) | {"SCD", "SCE"}
        twins = [s for s in scan if set(lib[s]["pins"]) == want and s.endswith(flop[-2:])
                 and s == "sg13g2_s" + flop[len("sg13g2_"):]]
        if twins:
            scan_map[flop] = twins[0]

    buffers = sorted((c for c, v in lib.items() if v["functions"] == ["A"] and "dlygate" not in c
                      and re.search(r"_buf_(\d+)$", c) and int(c.rsplit("_", 1)[1]) >= 2),
                     key=lambda c: -lib[c]["area"])
    fill = sorted((c for c, (cls, _, _) in lef.items() if cls[:2] == ["CORE", "SPACER"] and "decap" not in c),
                  key=lambda c: -lef[c][1])
    decap = sorted(c for c, (cls, _, _) in lef.items() if cls[:2] == ["CORE", "SPACER"] and "decap" in c)
    antenna = [c for c, (cls, _, _) in lef.items() if cls[:2] == ["CORE", "ANTENNACELL"]]
    taps = [c for c, (cls, _, _) in lef.items() if cls[:2] == ["CORE", "WELLTAP"]]
    tiehi = [(c, v["pins"][0]) for c, v in lib.items() if v["functions"] == ["1"]]
    tielo = [(c, v["pins"][0]) for c, v in lib.items() if v["functions"] == ["0"]]

    def write(name, lines):
        with open(os.path.join(out, name), "w") as f:
            f.write("".join(line + "\n" for line in lines))

    write("dont_use.txt", sorted(bar))
    write("dont_use_synth.txt", sorted(synth_bar))
    write("cts_buffers.txt", buffers)
    write("hold_cells.txt", hold)
    write("scan_map.txt", [f"{k} {v}" for k, v in sorted(scan_map.items())])

    macros = []
    for m in MACROS:
        _, w, h = lef_classes(os.path.join(PDK, "sg13g2_sram/lef", m + ".lef"))[m]
        macros.append(f"{m} {w} {h}")
    write("macros.txt", macros)

    # tracks: the cells' grid, 0.48 across and 0.42 up on Metal1-Metal5
    tracks = [f"make_tracks Metal{n} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42" for n in range(1, 6)]
    tracks += ["make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28",
               "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0"]
    write("tracks.tcl", ["# generated by flow/techsetup.py: routing tracks on the cells' grid"] + tracks)

    # per-layer R and C
    # The table holds the slow corner for every corner of the session, then the
    # fast corner's own values where the session defines one (hold repair).
    nominal = layer_rc(rc_tables(RC_RULES))
    factors, shares = read_fit(fit)
    lines = [f"# generated by flow/techsetup.py from {RC_RULES} and {fit}",
             "# R in kohm/um, C in pF/um"]
    for corner in ("slow", "fast"):
        indent, option = ("", "") if corner == "slow" else ("    ", " -corner fast")
        if corner == "fast":
            lines.append('if {[sta::find_corner fast] ne "NULL"} {')
        rc = {layer: (r * factors[layer][0], c * factors[layer][1] * CAP_SCALE[corner])
              for layer, (r, c) in nominal.items()}
        for layer, (r, c) in rc.items():
            lines.append(f"{indent}set_layer_rc{option} -layer {layer} -resistance {r:.6g} -capacitance {c:.6g}")
        # vias: the technology LEF's resistance per cut (ohm) in kohm
        for via, ohm in (("Via1", 20), ("Via2", 20), ("Via3", 20), ("Via4", 20), ("TopVia1", 4.0), ("TopVia2", 2.2)):
            lines.append(f"{indent}set_layer_rc{option} -via {via} -resistance {ohm / 1000:.6g}")
        # wires before routing: each layer by its share of the routed wire
        for kind in ("signal", "clock"):
            share = shares[kind]
            total = sum(share.values())
            r = sum(rc[layer][0] * share[layer] for layer in share) / total
            c = sum(rc[layer][1] * share[layer] for layer in share) / total
            lines.append(f"{indent}set_wire_rc{option} -{kind} -resistance {r:.6g} -capacitance {c:.6g}")
        if corner == "fast":
            lines.append("}")
    write("layer_rc.tcl", lines)

    # stage setup margins
    lines = ["# generated by flow/techsetup.py: extra setup uncertainty by stage (ns), on top of sign-off's",
             f"# sign-off: clk {SIGNOFF_UNCERTAINTY['clk']} ns, fe_clk {SIGNOFF_UNCERTAINTY['fe_clk']} ns"]
    if margins:
        lines.append(f"# the level's own table: {os.path.basename(os.path.dirname(os.path.abspath(margins)))}/{os.path.basename(margins)}")
    for stage, m_clk, m_fe in (read_stage_margins(margins) if margins else STAGE_EXTRA):
        lines.append(f"MARGIN_{stage}_clk = {m_clk}")
        lines.append(f"MARGIN_{stage}_fe_clk = {m_fe}")
    write("margins.mk", lines)

    # make variables
    mk = ["# generated by flow/techsetup.py from the installed kit",
          f"TECH_DONT_USE = {' '.join(sorted(bar))}",
          f"TECH_DONT_USE_SYNTH = {' '.join(sorted(synth_bar))}",
          f"TECH_CTS_BUFFERS = {' '.join(buffers)}",
          f"TECH_CTS_ROOT_BUFFER = {buffers[0]}",
          f"TECH_HOLD_CELLS = {' '.join(hold)}",
          f"TECH_FILL_CELLS = {' '.join(fill)}",
          f"TECH_DECAP_CELLS = {' '.join(decap)}",
          f"TECH_ANTENNA_CELL = {antenna[0] if antenna else ''}",
          f"TECH_TAP_CELLS = {' '.join(taps)}",
          f"TECH_TIEHI = {tiehi[0][0]} {tiehi[0][1]}",
          f"TECH_TIELO = {tielo[0][0]} {tielo[0][1]}",
          f"TECH_SCAN_MAP = {' '.join(f'{k}:{v}' for k, v in sorted(scan_map.items()))}"]
    write("tech.mk", mk)
    print(f"techsetup: {len(bar)} barred, {len(synth_bar)} barred in synthesis, {len(scan_map)} scan twins, "
          f"{len(hold)} delay cells, fill {' '.join(fill)}, no taps" if not taps else "")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
