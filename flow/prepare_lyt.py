#!/usr/bin/env python3
import argparse
import pathlib
import re

# Metal fill goes to each metal's fill layer (datatype 28 on the mask layer numbers that the fill rules use).
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.lyt).read_text()
    fills = "".join(f"'{name}.FILL : {number}/28';" for name, number in FILL_LAYERS.items())
    # The DEF reader's layer map is the one that names pins and labels; fills are added at its front.
    text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\()('areaid)", rf"\g<1>{fills}\g<2>", text, count=1,
                          flags=re.S)
    if count != 1:
        raise SystemExit("no DEF layer map found in the technology file")
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
