#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Turn the first two-input NAND, NOR, AND or OR of a flat netlist whose output reaches "
                "an SRAM pin through buffers, inverters and delay cells alone into its dual (NAND into "
                "NOR, AND into OR and back).")
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--pin", default="_WEN", help="the end of the SRAM pin's name (default _WEN, the write enables)")
args = parser.parse_args()

text = open(args.netlist).read()

# instances in file order, with their pins
instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
cells = []
loads = {}
for match in instance.finditer(text):
    kind, name, body = match.groups()
    if kind in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(pin.findall(body))
    cells.append((match.start(1), kind, name.strip(), pins))
    for pin_name, net in pins.items():
        loads.setdefault(net, []).append((len(cells) - 1, pin_name))
if not cells:
    sys.exit(f"break_sram_gate: no instances in {args.netlist}")

passing = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")


def reaches_sram(net):
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin_name in loads.get(net, []):
            _, kind, name, pins = cells[index]
            if kind.startswith("RM_") and pin_name.endswith(args.pin):
                return f"{name} {pin_name}"
            if passing.match(kind) and pin_name == "A":
                nets += [pins[out] for out in ("X", "Y") if out in pins]
    return None


# each two-input gate and its dual, with the same pins
DUALS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2"}

for start, kind, name, pins in cells:
    gate = re.fullmatch(r"sg13g2_(nand2|nor2|and2|or2)_([12])", kind)
    output = "Y" if gate and gate.group(1) in ("nand2", "nor2") else "X"
    if not gate or output not in pins:
        continue
    target = reaches_sram(pins[output])
    if target:
        dual = f"sg13g2_{DUALS[gate.group(1)]}_{gate.group(2)}"
        open(args.out, "w").write(text[:start] + dual + text[start + len(kind):])
        print(f"break_sram_gate: {name} ({kind}) turned into {dual}, drives {target}")
        break
else:
    sys.exit(f"break_sram_gate: no two-input NAND, NOR, AND or OR of {args.netlist} reaches an SRAM pin *{args.pin}")
