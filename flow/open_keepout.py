#!/usr/bin/env python3
"""Opens the keep-out of a bloated LEF abstract on the named layers.

    open_keepout.py IN.lef OUT.lef --gds GDS --layer-map MAP --layers L... --open X0 Y0 X1 Y1
"""
import argparse
import re
import sys

import klayout.db as kdb


def gds_layers(path, names):
    """GDS layer numbers of the named layers' drawing, pin and via shapes."""
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[0] in names and re.search(r"NET|PIN|VIA", fields[1]):
            found.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    missing = [n for n in names if n not in found]
    if missing:
        sys.exit("open_keepout: %s not in %s" % (" ".join(missing), path))
    return found


def shapes_inside(gds, layers, box):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = kdb.DBox(*box).to_itype(layout.dbu)
    # shapes that only touch the opening's edge do not count
    region = region.enlarged(-1, -1)
    found = {}
    for name, numbers in layers.items():
        for layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec_overlapping(index, region)
            while not shapes.at_end():
                found[name] = found.get(name, 0) + 1
                shapes.next()
    return found


def rects(x0, y0, x1, y1):
    return "     RECT  %.3f %.3f %.3f %.3f ;\n" % (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--open", nargs=4, type=float, required=True)
    args = parser.parse_args()
    ox0, oy0, ox1, oy1 = args.open

    text = open(args.lef_in).read()
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not size or not obs:
        sys.exit("open_keepout: no SIZE or OBS in %s" % args.lef_in)
    width, height = float(size.group(1)), float(size.group(2))
    if abs(ox1 - width) > 1e-3 or abs(oy1 - height) > 1e-3 or not (0 < ox0 < ox1 and 0 < oy0 < oy1):
        sys.exit("open_keepout: the opening %s does not reach the die's northeast corner %.3f %.3f" % (args.open, width, height))

    # the cuts between the opened metals are checked too
    metals = [int(n[5:]) for n in args.layers if re.match(r"Metal\d$", n)]
    names = list(args.layers) + ["Via%d" % n for n in metals if n + 1 in metals]
    inside = shapes_inside(args.gds, gds_layers(args.layer_map, names), args.open)
    if inside:
        sys.exit("open_keepout: the GDS has shapes in the opening: %s" % ", ".join("%s %d" % kv for kv in sorted(inside.items())))

    layers = re.findall(r"    LAYER (\S+) ;\n((?:     RECT [^\n]*\n?)*)", obs.group(1))
    if not layers:
        sys.exit("open_keepout: no layers in the OBS of %s" % args.lef_in)
    closed = [name for name, _ in layers]
    missing = [n for n in args.layers if n not in closed]
    if missing:
        sys.exit("open_keepout: %s not obstructed in %s" % (" ".join(missing), args.lef_in))
    outline = rects(0, 0, width, oy0) + rects(0, oy0, ox0, height)
    body = ""
    for name, shapes in layers:
        body += "    LAYER %s ;\n" % name
        body += outline if name in args.layers else shapes if shapes.endswith("\n") else shapes + "\n"
    body += "    LAYER OVERLAP ;\n" + outline
    text = text[:obs.start(1)] + body.rstrip("\n") + text[obs.end(1):]
    with open(args.lef_out, "w") as out:
        out.write("# keep-out opened on %s by open_keepout.py\n" % " ".join(args.layers))
        out.write(text)
    print("open_keepout: %s open from %.3f %.3f to %.3f %.3f, no shape of %s there in the GDS"
          % (" ".join(args.layers), ox0, oy0, ox1, oy1, " ".join(names)))


if __name__ == "__main__":
    main()
