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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    for port in args.drop_port:
        text = drop_port(text, port)
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
