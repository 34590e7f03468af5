#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the locked RTL")
    parser.add_argument("--rtl", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = pathlib.Path(args.rtl)
    files = []
    for name in design["files"]:
        path = copy / pathlib.Path(name).name
        if not path.exists():
            sys.exit(f"eco_design: {name} is not in {copy}")
        files.append(str(path))

    # Files that the patches add follow the locked ones.
    listed = {pathlib.Path(name).name for name in design["files"]}
    added = sorted(str(path) for path in copy.glob("*.sv") if path.name not in listed)
    design["files"] = files + added
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(" ".join(design["files"]))


if __name__ == "__main__":
    main()
