#!/usr/bin/env python3
import argparse
import pathlib
import re


def drop_port(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"the netlist has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    # The driver stays, on a wire of the same name.
    text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"no single output declaration of {port}")
    return text


INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def merge_parallel(text):
    # The clock trunk and taps are driven by paralleled cells, which the checker takes for a short. All but one
    # driver of such a net are dropped when every driver is the same cell on the same inputs; any other net
    # with two drivers is left for the checker to reject.
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        output = [pin for pin in ("X", "Y") if pin in pins]
        if len(output) == 1:
            inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin != output[0]))
            drivers.setdefault(pins[output[0]], []).append((cell, inputs, match.span()))
    dropped = []
    for net, group in drivers.items():
        if len(group) > 1 and len({(cell, inputs) for cell, inputs, span in group}) == 1:
            dropped.extend(span for cell, inputs, span in group[1:])
    for start, end in sorted(dropped, reverse=True):
        text = text[:start] + text[end:]
    print(f"paralleled drivers dropped: {len(dropped)}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--merge-parallel", action="store_true")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    for port in args.drop_port:
        text = drop_port(text, port)
    if args.merge_parallel:
        text = merge_parallel(text)
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
