#!/usr/bin/env python3
# Patch block of the narrowing stage, written from the ECO's est_narrow.sv
#   flow/eco_patch.py ECO_RTL/est_narrow.sv OUT_DIR

# The base netlist carries each estimate bit complemented into the load mux
# of the narrowing registers (an a22oi output), and the mux takes the write
# value complemented, so the block gets complemented ports at both sides and
# the layout needs no inverters.

import pathlib
import re
import sys

TOP = "narrow_patch"

# The block sits between two muxes that lie some 150 um from the ECO room,
# so it gets under a third of the core period, which leaves the wires there
# and back the rest.
BUDGET_NS = 3.0


def fail(text):
    sys.exit(f"eco_patch: {text}")


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_patch.py EST_NARROW_SV OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    text = source.read_text()

    header = re.search(r"\bmodule\s+est_narrow\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"no module est_narrow in {source}")
    ranges = {}
    for _, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header.group(1)):
        ranges[name] = width
    for name in ("estimate", "narrowed", "dropped"):
        if name not in ranges:
            fail(f"est_narrow has no port {name}")

    rest = text[header.end():]
    process = re.search(r"\balways_ff\b", rest)
    if not process:
        fail("est_narrow has no always_ff")
    body = rest[:process.start()]
    registers = rest[process.start():]
    values = {}
    for name in ("narrowed", "dropped"):
        found = re.findall(rf"\b{name}\s*<=\s*([^;]+);", registers)
        if len(found) != 1:
            fail(f"est_narrow loads {name} {len(found)} times, not once")
        values[name] = found[0].strip()

    # The base layout keeps its load muxes, so the registers must still load
    # on load alone and hold otherwise.
    if not re.search(r"\bif\s*\(\s*load\s*\)", registers):
        fail("est_narrow no longer loads on load alone")

    def declare(name):
        return f"{ranges[name]} {name}" if ranges[name] else name

    lines = [
        f"// Write value of est_narrow from {source.name}, complemented at both sides",
        f"module {TOP} (",
        f"  input  logic {declare('estimate')}_n,",
        f"  output logic {declare('narrowed')}_n,",
        f"  output logic {declare('dropped')}_n",
        ");",
        "",
        f"  logic {declare('estimate')};",
        "",
        "  assign estimate = ~estimate_n;",
        "",
        body.strip("\n").rstrip(),
        "",
        f"  assign narrowed_n = ~({values['narrowed']});",
        f"  assign dropped_n  = ~({values['dropped']});",
        "",
        "endmodule",
        "",
    ]
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{TOP}.sv").write_text("\n".join(lines))
    (out / f"{TOP}.sdc").write_text(
        f"create_clock -name budget -period {BUDGET_NS}\n"
        "set_input_delay 0.0 -clock budget [all_inputs]\n"
        "set_output_delay 0.0 -clock budget [all_outputs]\n")


if __name__ == "__main__":
    main()
