#!/usr/bin/env python3
"""Simulation models for the LVT and SLVT cells that the RTL instantiates.

The kit ships Verilog models for its RVT cells only. A cell's function does not depend on its threshold
voltage, so each LVT or SLVT cell named in the RTL gets the RVT model's text under its own name. The file
is written at run time into the build folder and read beside the kit's RVT models, which still supply the
primitives that the copied modules use.

usage: vt_models.py OUTPUT KIT_MODEL_DIR RTL_FILE...
"""
import pathlib
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    output = pathlib.Path(sys.argv[1])
    kit = pathlib.Path(sys.argv[2])
    cells = set()
    for name in sys.argv[3:]:
        text = pathlib.Path(name).read_text()
        text = re.sub(r"//.*", "", text)
        cells.update(re.findall(r"\b(\w+)_ASAP7_75t_(L|SL)\b", text))
    modules = {}
    for model in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")):
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", model.read_text(), re.S | re.M):
            modules[match.group(1)] = match.group(0)
    if not modules:
        sys.exit(f"vt_models: no RVT models found in {kit}")
    lines = ["// Written by tests/kit/vt_models.py from the kit's RVT models; not for editing.", ""]
    for base, flavour in sorted(cells):
        if base not in modules:
            sys.exit(f"vt_models: no RVT model for {base}_ASAP7_75t_{flavour}")
        lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", modules[base], count=1))
        lines.append("")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"vt_models: {len(cells)} cells written to {output}")


if __name__ == "__main__":
    main()
