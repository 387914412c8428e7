#!/usr/bin/env python3
"""Run-time copies of the kit's SRAM views, edited for timing, antenna repair and simulation."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
]

# The views give address and mask pins a 0.04 ns slew limit that no cell meets.
# The layout's copy drops it and holds those pins to the constraints' own limit
# instead, while sign-off's copy keeps it for its own macro pin rule.
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")
GROUP = re.compile(r"^\s*(bus|pin)\s*\(\s*(\w+)")
DIRECTION_INPUT = re.compile(r"^\s*direction\s*:\s*input\s*;\s*$")
LIMITED_GROUPS = ("addr0", "addr1", "wmask0")

# The other inputs keep the views' 0.5 ns, which the views state only as a
# default, and the timer applies a default limit to output pins alone. The
# timer takes no slew limit on a pin from the constraints, so it goes here.
INPUT_LIMIT = "        max_transition : 0.5 ;\n"
HELD_GROUPS = ("din0", "csb0", "web0", "csb1")

# The LEFs carry no antenna data, so the router can't see a long net into a macro pin.
GATE_AREA = "      ANTENNAGATEAREA 0.06 ;\n"


def liberty_copy(text, name, keep_address_limit=False):
    kept, removed, held, group = [], 0, set(), None
    for line in text.splitlines(keepends=True):
        opened = GROUP.match(line)
        if opened:
            group = opened.group(2)
        if SLEW_LIMIT.match(line):
            if group not in LIMITED_GROUPS:
                sys.exit(f"{name}: a 0.04 ns slew limit on {group}, which is no address or mask pin")
            removed += 1
            if not keep_address_limit:
                continue
        kept.append(line)
        if DIRECTION_INPUT.match(line) and group in HELD_GROUPS:
            if group in held:
                sys.exit(f"{name}: {group} has two direction lines")
            kept.append(INPUT_LIMIT)
            held.add(group)
    if removed != len(LIMITED_GROUPS):
        sys.exit(f"{name}: found {removed} slew limits, expected {len(LIMITED_GROUPS)}")
    if held != set(HELD_GROUPS):
        sys.exit(f"{name}: held {sorted(held)} to 0.5 ns, expected {sorted(HELD_GROUPS)}")
    return "".join(kept)


def lef_copy(text, name):
    lines, added, inputs = [], 0, text.count("DIRECTION INPUT ;")
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            lines.append(GATE_AREA)
            added += 1
    if "ANTENNAGATEAREA" in text or added == 0 or added != inputs:
        sys.exit(f"{name}: added {added} antenna gate areas for {inputs} input pins")
    return "".join(lines)


def model_copy(text, name):
    quiet, count = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
    if count != 1:
        sys.exit(f"{name}: found {count} VERBOSE parameters, expected 1")
    return quiet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the copies, such as build/kit")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    arguments = parser.parse_args()

    kit = arguments.pdk_root / "sky130A" / "libs.ref" / "sky130_sram_macros"
    signoff_dir = arguments.out / "signoff"
    arguments.out.mkdir(parents=True, exist_ok=True)
    signoff_dir.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        views = [
            (liberty, arguments.out, liberty_copy),
            (liberty, signoff_dir, lambda text, name: liberty_copy(text, name, keep_address_limit=True)),
            (kit / "lef" / f"{macro}.lef", arguments.out, lef_copy),
            (kit / "verilog" / f"{macro}.v", arguments.out, model_copy),
        ]
        for source, folder, edit in views:
            target = folder / source.name
            written = edit(source.read_text(), source.name)
            scratch = target.with_name(target.name + ".part")
            scratch.write_text(written)
            scratch.replace(target)
            print(f"wrote {target}")


if __name__ == "__main__":
    main()
