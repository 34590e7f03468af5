#!/usr/bin/env python3
import argparse
import pathlib
import re

SRAMS = (
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
)


def strip_pin_transition(text):
    # The 40 ps limit on address and mask pins is met by no cell at ss; the SDC sets a real one.
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    text, count = pattern.subn("", text)
    if count == 0:
        raise SystemExit("no 0.04 ns pin transition limit found; the kit's view has changed")
    return text


def add_antenna_area(text):
    # The macro LEFs carry no gate area, so the router cannot see antenna faults on nets into them.
    pattern = re.compile(r"(^\s*DIRECTION INPUT ;\n)", re.M)
    text, count = pattern.subn(r"\1      ANTENNAGATEAREA 0.06 ;\n", text)
    if count == 0:
        raise SystemExit("no input pin found in the macro LEF")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in SRAMS:
        liberty = (kit / "lib" / f"{name}_TT_1p8V_25C.lib").read_text()
        (out / f"{name}.lib").write_text(strip_pin_transition(liberty))
        lef = (kit / "lef" / f"{name}.lef").read_text()
        (out / f"{name}.lef").write_text(add_antenna_area(lef))
        (out / f"{name}.gds").unlink(missing_ok=True)
        (out / f"{name}.gds").symlink_to(kit / "gds" / f"{name}.gds")


if __name__ == "__main__":
    main()
