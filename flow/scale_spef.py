#!/usr/bin/env python3
"""Scales every capacitance of a SPEF file, ground and coupling, by one factor.

    scale_spef.py IN OUT FACTOR

Resistances stay as extracted. Sign-off takes the slow and fast corners' parasitics
as the flow's nominal extraction with its capacitance times 1.12 and 0.88.
"""
import sys


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    name, total = line.split()[1:3]
                    line = "*D_NET %s %s\n" % (name, scale(total, factor))
                    section = None
                elif word in ("*CAP", "*RES", "*CONN", "*END"):
                    section = word
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = scale(fields[-1], factor)
                line = " ".join(fields) + "\n"
            out.write(line)


if __name__ == "__main__":
    main()
