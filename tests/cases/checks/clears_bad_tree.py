#!/usr/bin/env python3
"""Copy of the design in which the AXI reset clears the core side in the middle of a cycle."""

import argparse
import json
import shutil
import sys
from pathlib import Path

CLEAR_LINE = "  assign core_fifo_rst_n = !core_clear_next;\n"
BAD_LINE = "  assign core_fifo_rst_n = !core_clear_next && axi_rst_n;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, args.out / folder)
    source = args.out / "rtl" / "ifu_memory.sv"
    text = source.read_text()
    if text.count(CLEAR_LINE) != 1:
        sys.exit(f"clears_bad_tree: the core side's clear is not found once in {source}")
    source.write_text(text.replace(CLEAR_LINE, BAD_LINE))

    design = json.loads(args.design.read_text())
    moved = lambda names: [str(args.out / name) for name in names]
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{source}: core_fifo_rst_n follows axi_rst_n at once")


if __name__ == "__main__":
    main()
