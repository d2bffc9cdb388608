#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def pins(instance):
    match = re.search(rf"\b\w+\s+\\{re.escape(instance)}\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"clock_switch_plain_mux: no instance {instance} in {source}")
    return match, dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(1)))


# The root cell of clk_core becomes a plain AND-OR mux on the select, and the two clock gates are left unused.
_, pma_gate = pins("u_clock_switch/u_gate_pma/u_icg")
_, sys_gate = pins("u_clock_switch/u_gate_sys/u_icg")
root, root_pins = pins("u_clock_switch/u_or")
if not re.search(r"\(mux_select\)", text):
    sys.exit(f"clock_switch_plain_mux: no net mux_select in {source}")

mux = (
    "wire \\u_clock_switch/select_inverse ;\n"
    " INVx1_ASAP7_75t_R \\u_clock_switch/select_invert  (.A(mux_select), .Y(\\u_clock_switch/select_inverse ));\n"
    f" AO22x2_ASAP7_75t_SL \\u_clock_switch/u_or  (.A1({pma_gate['CLK']} ), .A2(mux_select), "
    f".B1({sys_gate['CLK']} ), .B2(\\u_clock_switch/select_inverse ), .Y({root_pins['Y']} ));"
)
open(target, "w").write(text[:root.start()] + mux + text[root.end():])
