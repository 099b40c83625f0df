#!/usr/bin/env python3
"""Compares the supply and clock wiring of the ECO layout with the base layout."""

import argparse
import re
import sys

ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER)\s")
STATEMENT = re.compile(r"\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s")
NET_OPTION = re.compile(r"\+ (?:USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|ESTCAP|NONDEFAULTRULE|PROPERTY)\b")


def read_liberty(path):
    """Cells that pass a clock on, as {master: {input pin: output pin}}.

    Buffers and inverters pass it from their one input, and integrated clock
    gates from their clock pin to their gated output."""
    cells = {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), {"in": [], "out": {}, "gate": {}})
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            if cell is None or pin is None:
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and found.group(1) == "input":
                cell["in"].append(pin)
            elif found:
                cell["out"].setdefault(pin, None)
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found:
                cell["out"][pin] = found.group(1).replace(" ", "")
            found = re.match(r"\s*clock_gate_(clock|out)_pin\s*:\s*\"?true", line)
            if found:
                cell["gate"][found.group(1)] = pin
    passes = {}
    for name, cell in cells.items():
        if set(cell["gate"]) == {"clock", "out"}:
            passes[name] = {cell["gate"]["clock"]: cell["gate"]["out"]}
        elif len(cell["in"]) == 1 and len(cell["out"]) == 1:
            source = cell["in"][0]
            (out, function), = cell["out"].items()
            if function in (source, f"!{source}", f"!({source})"):
                passes[name] = {source: out}
    return passes


def statements(text):
    """A net's wiring as the sorted list of its DEF path statements."""
    start = ROUTING.search(text)
    if not start:
        return []
    wiring = text[start.start():].rstrip(" ;\n")
    cut = NET_OPTION.search(wiring)
    if cut:
        wiring = wiring[:cut.start()]
    parts = STATEMENT.split(" " + wiring + " ")
    return sorted(" ".join(part.split()) for part in parts if part.strip())


def read_def(path):
    """Masters, ports, nets and special nets of a DEF file."""
    design = {"masters": {}, "nets": {}, "special": {}}
    section = None
    record = []

    def close(kind):
        text = " ".join(record)
        head = text.split("+", 1)[0]
        name = head.split()[1]
        use = re.search(r"\+ USE (\w+)", text)
        design[kind][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
            "wiring": statements(text),
        }

    with open(path) as file:
        for line in file:
            if section is None:
                found = re.match(r"(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;", line)
                if found:
                    section = found.group(1)
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    design["masters"][found.group(1)] = found.group(2)
                continue
            record.append(line.strip())
            if line.rstrip().endswith(";"):
                close("nets" if section == "NETS" else "special")
                record = []
    return design


def clock_ports(paths):
    ports = set()
    for path in paths:
        with open(path) as file:
            for line in file:
                if re.match(r"\s*create_clock\b", line):
                    ports.update(re.findall(r"get_ports\s+\{?\s*([A-Za-z_]\w*(?:\[\d+\])?)", line))
    return ports


def trace_clocks(design, ports, passes):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    pin_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
    found = set()
    queue = [pin_net[("PIN", port)] for port in ports if ("PIN", port) in pin_net]
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        for inst, pin in design["nets"][name]["pins"]:
            through = passes.get(design["masters"].get(inst), {})
            if pin in through and (inst, through[pin]) in pin_net:
                queue.append(pin_net[(inst, through[pin])])
    return found


def compare(kind, names, base, eco, failures):
    changed = []
    for name in sorted(names):
        before = base[name]["wiring"]
        after = eco.get(name, {}).get("wiring")
        if after is None:
            failures.append(f"{kind} net {name} is missing from the ECO layout")
        elif before != after:
            changed.append(name)
            gone = sorted(set(before) - set(after))
            new = sorted(set(after) - set(before))
            failures.append(f"{kind} net {name}: {len(gone)} statements gone, {len(new)} new")
            for line in gone[:3]:
                failures.append(f"  base: {line}")
            for line in new[:3]:
                failures.append(f"  eco:  {line}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for buffers and clock gates")
    parser.add_argument("--sdc", action="append", required=True, help="constraints that create the clocks")
    args = parser.parse_args()

    passes = read_liberty(args.liberty)
    base = read_def(args.base_def)
    eco = read_def(args.eco_def)
    failures = []

    # supply nets
    supply = {name for name, net in base["special"].items() if net["use"] in ("POWER", "GROUND")}
    if not supply:
        failures.append("no supply net found in the base layout")
    for name in sorted(set(eco["special"]) - set(base["special"])):
        failures.append(f"special net {name} is new in the ECO layout")
    compare("supply", supply, base["special"], eco["special"], failures)
    shapes = sum(len(base["special"][name]["wiring"]) for name in supply)
    print(f"supply nets: {', '.join(sorted(supply))}, {shapes} special wiring statements")

    # clock nets, by use and traced from the clock ports
    ports = clock_ports(args.sdc)
    by_use = {name for name, net in base["nets"].items() if net["use"] == "CLOCK"}
    traced = trace_clocks(base, ports, passes)
    clocks = by_use | traced
    if not ports or not traced:
        failures.append(f"no clock net traced from the clock ports {sorted(ports)}")
    print(f"clock nets: {len(clocks)} ({len(by_use)} by use, {len(traced)} traced from {', '.join(sorted(ports))})")
    compare("clock", clocks, base["nets"], eco["nets"], failures)

    # other nets, for the record
    new = set(eco["nets"]) - set(base["nets"])
    common = set(eco["nets"]) & set(base["nets"])
    repinned = {name for name in common if sorted(base["nets"][name]["pins"]) != sorted(eco["nets"][name]["pins"])}
    moved = {name for name in common - repinned if base["nets"][name]["wiring"] != eco["nets"][name]["wiring"]}
    rewired = {name for name in repinned if base["nets"][name]["wiring"] != eco["nets"][name]["wiring"]}
    print(f"signal nets: {len(new)} new, {len(repinned)} with changed pins ({len(rewired)} rewired), "
          f"{len(moved)} others rewired")
    for name in sorted(moved):
        print(f"  rewired without a pin change: {name}")

    for line in failures:
        print(line)
    if failures:
        print("eco wiring check: FAIL")
        return 1
    print("eco wiring check: PASS, supply and clock wiring as in the base layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
