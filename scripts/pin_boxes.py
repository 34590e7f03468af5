#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose signal pins are taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_boxes: no PINS section in {args.def_path}")
    pins = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_boxes: {len(pins)} pins read, the section gives {section.group(1)}")

    lines = []
    for pin in pins:
        name = pin.split()[0]
        if "+ USE SIGNAL" not in pin:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        if len(layers) != 1 or not placed or placed.group(3) != "N":
            sys.exit(f"pin_boxes: pin {name} is not one shape placed with orientation N")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        lines.append(f"{{{name}}} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_boxes: {len(lines)} signal pins of {args.def_path}")


main()
