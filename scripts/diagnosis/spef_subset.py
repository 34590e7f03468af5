#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    names = {}
    kept = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        section = "header"
        keep = True
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                keep = names.get(key, key) in wanted
                kept += keep
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.replace("\\", "")
            if section != "nets" or keep:
                out.write(line)
    print(f"kept {kept} of {len(wanted)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
