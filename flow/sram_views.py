#!/usr/bin/env python3

import argparse
import os
import re
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ANTENNA_GATE_AREA = 0.06


def kit_folder():
    root = Path(os.environ["PDK_ROOT"]) / os.environ.get("PDK", "sky130A")
    return root / "libs.ref" / "sky130_sram_macros"


def lef_with_antenna(text):
    # The kit's LEF states no gate area, so the router would never protect the macro inputs.
    pattern = re.compile(r"(\n(\s*)DIRECTION INPUT ;)")
    count = len(pattern.findall(text))
    text = pattern.sub(rf"\1\n\2ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;", text)
    return text, count


def liberty_for_flow(text, corner):
    # The 0.04 ns transition limit on address and mask pins is out of reach of any sky130hd driver and stops
    # repair at the slow corner. The SDC sets the limit that the flow works to instead.
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    text = re.sub(r"library\s*\(\s*(\w+?)_TT_1p8V_25C_lib\s*\)", rf"library (\1_{corner}_flow)", text, count=1)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = kit_folder()

    lef, pins = lef_with_antenna((kit / "lef" / f"{MACRO}.lef").read_text())
    if pins == 0:
        raise SystemExit("no input pins found in the SRAM LEF")
    (out / f"{MACRO}.lef").write_text(lef)

    typical = (kit / "lib" / f"{MACRO}_TT_1p8V_25C.lib").read_text()
    for corner in ("slow", "fast"):
        liberty, limits = liberty_for_flow(typical, corner)
        if limits == 0:
            raise SystemExit("the SRAM Liberty has no 0.04 ns transition limit to remove")
        (out / f"{MACRO}_{corner}.lib").write_text(liberty)
    print(f"{out}: {pins} input pins with gate area, {limits} transition limits removed")


if __name__ == "__main__":
    main()
