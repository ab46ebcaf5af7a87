#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three thresholds, written at run time."""
import pathlib
import re
import sys

KIT_FILES = ["empty.v", "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

# The kit models RVT alone. LVT and SLVT cells have the same functions, so their models are the RVT
# modules under the other suffix. Each file repeats the primitives, which are kept once. empty.v holds
# the physical cells (taps, fillers, decaps) as modules without ports.


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT.v")
    kit = pathlib.Path(sys.argv[1])
    primitives = {}
    modules = []
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell_models: {path} is missing")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    if not modules:
        sys.exit("cell_models: no cell modules found")

    out = ["// Written by tests/cells/cell_models.py from the kit's RVT models", "`timescale 1ns/10ps"]
    out += primitives.values()
    out.append("`celldefine")
    for suffix in ("R", "L", "SL"):
        for module in modules:
            out.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + suffix, module, count=1))
    out.append("`endcelldefine")
    pathlib.Path(sys.argv[2]).write_text("\n\n".join(out) + "\n")
    print(f"cell models: {len(modules)} cells in three thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
