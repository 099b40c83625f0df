#!/usr/bin/env python3
"""Checks the hand-off views of the block against each other and the final DEF."""

import argparse
import collections
import gzip
import re
import sys

SLEW = 0.1    # ns, where the fast and slow tables are compared
LOAD = 0.02   # pF, the boundary load of the SDC
CLOCKS = ("clk_core", "pclk")
SAMPLE = (("clk_core", "min_clock_tree_path"), ("clk_core", "max_clock_tree_path"),
          ("clk_core", "minimum_period"), ("pclk", "max_clock_tree_path"), ("pclk", "minimum_period"),
          ("soft_valid", "rising_edge"), ("soft_data[0]", "rising_edge"),
          ("apb_prdata[0]", "rising_edge"), ("irq", "rising_edge"), ("scan_out[7]", "rising_edge"))
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path",
               "min_clock_tree_path"}
# Pulse width and period shrink with the delays, and the period is where a
# model written with both corners loaded shows the slow corner.
CLOCK_TYPES = {"min_pulse_width", "minimum_period"}

# nominal voltage and temperature of each model
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}

# Clock of each port, as the interface document gives it. The models carry
# the functional mode, where scan_en and test_mode are held low and have no
# arc.
PORT_CLOCKS = (
    (r"smp_\w+(\[\d+\])?|soft_\w+(\[\d+\])?|scan_(in|out)\[[0-6]\]|rst_core_n", ("clk_core",)),
    (r"apb_\w+(\[\d+\])?|irq|scan_(in|out)\[7\]|presetn", ("pclk",)),
    (r"scan_en|test_mode", ()),
)
# The SDC exempts the resets from hold, so they carry a setup check only.
RESETS = {"rst_core_n", "presetn"}


class ViewError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_text(path):
    try:
        with open_text(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")


# LEF

def read_lef(path):
    macros = []
    size = None
    pins = {}
    supplies = {}
    shapes = collections.defaultdict(set)
    pin = None
    direction = use = layer = None
    in_port = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key == "RECT":
            if layer is None or len(words) < 5:
                raise ViewError(f"{path}:{number}: RECT not understood")
            shapes[pin].add((layer,) + tuple(round(float(v), 3) for v in words[1:5]))
        elif key == "MACRO":
            macros.append(words[1])
        elif key == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise ViewError(f"{path}:{number}: SIZE not understood")
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and pin is None:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin is not None and key == "PORT":
            in_port, layer = True, None
        elif pin is not None and key == "END":
            if in_port:
                in_port = False
            elif len(words) > 1 and words[1] == pin:
                if direction is None:
                    raise ViewError(f"{path}:{number}: pin {pin} has no DIRECTION")
                target = supplies if use in ("POWER", "GROUND") else pins
                target[pin] = direction.lower()
                pin = None
        elif pin is not None and key == "DIRECTION":
            direction = words[1]
        elif pin is not None and key == "USE":
            use = words[1]
    if pin is not None:
        raise ViewError(f"{path}: pin {pin} is not closed")
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, not 1")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    missing = sorted((set(pins) | set(supplies)) - set(shapes))
    if missing:
        raise ViewError(f"{path}: pins without a shape: {' '.join(missing[:5])}")
    return macros[0], size, pins, supplies, dict(shapes)


# DEF header and pins

def read_def(path):
    units = design = die = None
    shapes = collections.defaultdict(set)
    in_pins = False
    pin = None
    local = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not in_pins:
                    if words[:1] == ["DESIGN"]:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = float(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", line)]
                        if units is None or len(numbers) < 4 or len(numbers) % 2:
                            raise ViewError(f"{path}: DIEAREA not understood")
                        xs, ys = numbers[0::2], numbers[1::2]
                        die = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
                    elif words[:1] == ["PINS"]:
                        in_pins = True
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                if words[:1] == ["-"]:
                    pin, local = words[1], []
                elif "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    if len(numbers) != 4:
                        raise ViewError(f"{path}:{number}: pin shape not understood")
                    local.append((words[at + 1], numbers))
                elif "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED" if "PLACED" in words else "FIXED")
                    x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    # Every pin of the flow is placed N, so other orientations are not read.
                    if orientation != "N":
                        raise ViewError(f"{path}:{number}: pin {pin} placed {orientation}, not read")
                    for layer, (x1, y1, x2, y2) in local:
                        shapes[pin].add((layer,) + tuple(round(v / units, 3) for v in
                                                         (x + x1, y + y1, x + x2, y + y2)))
                    local = []
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    if die is None:
        raise ViewError(f"{path}: no DIEAREA in the header")
    if not in_pins or not shapes:
        raise ViewError(f"{path}: no PINS section")
    return design, die, dict(shapes)


def edge_of(rect, size):
    _, x1, y1, x2, y2 = rect
    sides = {"west": x1 <= 0, "east": x2 >= size[0], "south": y1 <= 0, "north": y2 >= size[1]}
    touched = [side for side, hit in sides.items() if hit]
    return touched[0] if len(touched) == 1 else None


# netlist

def read_netlist(path, top):
    text = read_text(path)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        raise ViewError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ViewError(f"{path}: module {top} has no endmodule")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text[start.end():end], flags=re.S)
    header, _, body = body.partition(";")
    names = [n.strip().lstrip("\\") for n in header.rstrip().rstrip(")").split(",")]
    if any(re.search(r"\b(input|output|inout)\b", n) for n in names):
        raise ViewError(f"{path}: ports declared in the header are not read")
    ports = {}
    for statement in body.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        rest = re.sub(r"^\s*(wire|reg)\b", "", words[1])
        bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        if bus:
            rest = rest[bus.end():]
        for name in rest.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"[\w$\[\]]+", name):
                raise ViewError(f"{path}: port declaration not understood: {statement.strip()}")
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
    declared = {re.sub(r"\[\d+\]$", "", p) for p in ports}
    undeclared = [n for n in names if n not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports without a direction: {' '.join(undeclared[:5])}")
    return ports


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise ViewError(f"{path}: {message} near token {position}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while True:
            if position >= len(tokens):
                if group.kind != "":
                    fail(f"group {group.kind} is not closed")
                return
            token = take()
            if token == "}":
                if group.kind == "":
                    fail("unmatched }")
                return
            if token == ";":
                continue
            following = take()
            if following == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(unquote(take()))
                group.attributes[token] = " ".join(value)
            elif following == "(":
                args = []
                while (item := take()) != ")":
                    if item != ",":
                        args.append(unquote(item))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(token, args)
                    statements(child)
                    group.groups.append(child)
                else:
                    group.complex[token] = args
            else:
                fail(f"unexpected {following!r} after {token!r}")

    root = Group("", [])
    statements(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, not 1")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            if "direction" not in group.attributes and "direction" in bus.attributes:
                group.attributes["direction"] = bus.attributes["direction"]
            pins[group.args[0]] = group
    return pins


def table_value(table, templates):
    """Value of a delay table at SLEW and LOAD, linear between its points."""
    name = table.args[0] if table.args else "scalar"
    template = templates.get(name)
    if template is None and name != "scalar":
        raise ViewError(f"table {table.kind} names no known template ({name})")
    axes = []
    for i in (1, 2, 3):
        index = table.complex.get(f"index_{i}") or (template.complex.get(f"index_{i}") if template else None)
        if not index:
            break
        variable = template.attributes.get(f"variable_{i}", "") if template else ""
        point = LOAD if "capacitance" in variable else SLEW
        axes.append(([float(v) for v in index[0].split(",")], point))
    rows = [[float(v) for v in row.split(",")] for row in table.complex.get("values", [])]
    if not rows:
        raise ViewError(f"table {table.kind} has no values")
    values = [v for row in rows for v in row]
    if not axes:
        return values[0]
    if len(axes) == 1 and len(values) != len(axes[0][0]):
        raise ViewError(f"table {table.kind} does not fit its index")

    def weights(index, point):
        if point <= index[0] or len(index) == 1:
            return [(0, 1.0)]
        for k in range(1, len(index)):
            if point <= index[k]:
                share = (point - index[k - 1]) / (index[k] - index[k - 1])
                return [(k - 1, 1.0 - share), (k, share)]
        return [(len(index) - 1, 1.0)]

    if len(axes) == 1:
        return sum(values[k] * w for k, w in weights(*axes[0]))
    width = len(axes[1][0])
    if len(values) != len(axes[0][0]) * width:
        raise ViewError(f"table {table.kind} does not fit its index")
    return sum(values[i * width + j] * wi * wj
               for i, wi in weights(*axes[0]) for j, wj in weights(*axes[1]))


def read_model(path, top):
    library = parse_liberty(path)
    cells = [c for c in library.find("cell") if c.args and c.args[0] == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {top}")
    templates = {g.args[0]: g for g in library.find("lu_table_template")}
    pins = liberty_pins(cells[0])
    directions = {}
    related = dict.fromkeys(CLOCKS, 0)
    arcs = {}
    delays = {}
    for name, pin in pins.items():
        if "direction" not in pin.attributes:
            raise ViewError(f"{path}: pin {name} has no direction")
        directions[name] = pin.attributes["direction"]
        arcs[name] = collections.Counter()
        seen = {}
        for arc in pin.find("timing"):
            source = arc.attributes.get("related_pin", name)
            kind = arc.attributes.get("timing_type", "combinational")
            arcs[name][(source, kind)] += 1
            if source in related:
                related[source] += 1
            if kind in DELAY_TYPES:
                tables = ("cell_rise", "cell_fall")
            elif kind in CLOCK_TYPES:
                tables = ("rise_constraint", "fall_constraint")
            else:
                continue
            # The early and late arcs differ by their sdf_cond only.
            key = (name, source, kind, arc.attributes.get("timing_sense", ""),
                   arc.attributes.get("sdf_cond", ""))
            seen[key] = seen.get(key, 0) + 1
            for table in arc.groups:
                if table.kind in tables:
                    delays[key + (seen[key], table.kind)] = table_value(table, templates)
    try:
        corner = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
    except (KeyError, ValueError):
        raise ViewError(f"{path}: no nominal voltage and temperature")
    return directions, related, delays, corner, arcs


def expected_arcs(name, direction):
    """Kinds of arc that a port must have, as (related pin, timing type)."""
    if name in CLOCKS:
        return {(name, "max_clock_tree_path"), (name, "min_clock_tree_path"),
                (name, "min_pulse_width"), (name, "minimum_period")}
    for pattern, clocks in PORT_CLOCKS:
        if re.fullmatch(pattern, name):
            break
    else:
        return None
    if direction == "output":
        return {(clock, "rising_edge") for clock in clocks}
    checks = ("setup_rising",) if name in RESETS else ("setup_rising", "hold_rising")
    return {(clock, check) for clock in clocks for check in checks}


def compare_arcs(corner, arcs, directions):
    faults = []
    for name in sorted(arcs):
        expected = expected_arcs(name, directions[name])
        if expected is None:
            faults.append(f"{name} has no clock in the check's table")
        elif set(arcs[name]) != expected:
            missing = sorted(f"{kind} from {source}" for source, kind in expected - set(arcs[name]))
            extra = sorted(f"{kind} from {source}" for source, kind in set(arcs[name]) - expected)
            faults.append(f"{name}" + (f" lacks {', '.join(missing)}" if missing else "")
                          + (f" has {', '.join(extra)}" if extra else ""))
    total = sum(sum(counter.values()) for counter in arcs.values())
    if faults:
        return False, (f"{corner} model arcs by port: {len(faults)} ports differ from their clocking, "
                       + "; ".join(faults[:4]))
    return True, f"{corner} model arcs by port: {len(arcs)} ports as clocked, {total} arcs"


# comparisons

def compare_ports(name, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(p for p in set(ports) & set(reference) if ports[p] != reference[p])
    faults = []
    if missing:
        faults.append(f"{len(missing)} missing ({' '.join(missing[:4])})")
    if extra:
        faults.append(f"{len(extra)} extra ({' '.join(extra[:4])})")
    if turned:
        faults.append(f"{len(turned)} of other direction ({' '.join(turned[:4])})")
    if faults:
        return False, f"{name} against the netlist: " + ", ".join(faults)
    counts = {d: sum(1 for v in ports.values() if v == d) for d in ("input", "output", "inout")}
    return True, (f"{name} against the netlist: {len(ports)} ports agree "
                  f"({counts['input']} in, {counts['output']} out, {counts['inout']} inout)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="gardant_rx")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    options = parser.parse_args()
    faults = 0

    def report(passed, text):
        nonlocal faults
        print(("ok   " if passed else "FAIL ") + text)
        if not passed:
            faults += 1

    def load(label, reader, *args):
        try:
            return reader(*args)
        except ViewError as error:
            report(False, f"{label}: {error}")
        except (ValueError, IndexError, KeyError, RecursionError) as error:
            report(False, f"{label}: cannot parse: {error!r}")
        return None

    lef = load("lef", read_lef, options.lef)
    layout = load("def", read_def, options.def_file)
    netlist = load("netlist", read_netlist, options.netlist, options.top)
    models = {corner: load(f"{corner} model", read_model, getattr(options, corner), options.top)
              for corner in ("slow", "fast")}

    if netlist is not None:
        report(True, f"netlist: module {options.top}, {len(netlist)} ports")

    if lef is not None:
        macro, size, pins, supplies, lef_shapes = lef
        report(macro == options.top, f"lef: macro {macro}, {len(pins)} signal pins, "
               f"supplies {' '.join(sorted(supplies)) or 'none'}")
        if netlist is not None:
            report(*compare_ports("lef pins", pins, netlist))
        if layout is not None:
            design, die_size, def_shapes = layout
            same = all(abs(a - b) < 0.0005 for a, b in zip(size, die_size))
            report(same and design == options.top,
                   f"lef size {size[0]:g} x {size[1]:g} um, die of {design} "
                   f"{die_size[0]:g} x {die_size[1]:g} um")
            moved = sorted(p for p in set(lef_shapes) | set(def_shapes)
                           if lef_shapes.get(p) != def_shapes.get(p))
            report(not moved, f"lef pin shapes against the final DEF: {len(lef_shapes)} pins, "
                   + (f"{len(moved)} differ in layer or place ({' '.join(moved[:4])})" if moved
                      else "every layer and rectangle agrees"))
            # centres along the edge, x on north and south, y on east and west
            edges = collections.defaultdict(list)
            for name in pins:
                for rect in lef_shapes.get(name, ()):
                    edge = edge_of(rect, size)
                    along = (rect[1] + rect[3]) / 2 if edge in ("north", "south") else (rect[2] + rect[4]) / 2
                    edges[(edge, rect[0])].append(along)
            report(None not in {edge for edge, _ in edges},
                   "signal pins by edge and layer: " + ", ".join(
                       f"{edge} {layer} {len(places)} at {'x' if edge in ('north', 'south') else 'y'} "
                       f"{min(places):.1f} to {max(places):.1f} um"
                       for (edge, layer), places in sorted(edges.items(), key=lambda item: (str(item[0][0]), item[0][1]))))

    for corner, model in models.items():
        if model is None:
            continue
        directions, related, delays, (voltage, temperature), arcs = model
        wanted = CORNERS[corner]
        report(all(related.values()) and abs(voltage - wanted[0]) < 1e-6 and abs(temperature - wanted[1]) < 1e-6,
               f"{corner} model: cell {options.top} at {voltage:g} V {temperature:g} C "
               f"(wanted {wanted[0]:g} V {wanted[1]:g} C), "
               f"{len(directions)} pins, arcs related to "
               + ", ".join(f"{clock} {count}" for clock, count in related.items()))
        if netlist is not None:
            report(*compare_ports(f"{corner} model pins", directions, netlist))
        report(*compare_arcs(corner, arcs, directions))

    if models["slow"] is not None and models["fast"] is not None:
        counts = {corner: models[corner][4] for corner in models}
        uneven = sorted(p for p in set(counts["slow"]) | set(counts["fast"])
                        if counts["slow"].get(p) != counts["fast"].get(p))
        report(not uneven, f"arc counts by port: slow and fast "
               + (f"differ at {len(uneven)} ports ({' '.join(uneven[:4])})" if uneven else "agree"))
        slow, fast = models["slow"][2], models["fast"][2]
        common = sorted(set(slow) & set(fast))
        report(bool(common) and len(common) == len(slow) == len(fast),
               f"delay and clock tables: {len(slow)} slow, {len(fast)} fast, {len(common)} in both")
        for pin, kind in SAMPLE:
            keys = [k for k in common if k[0] == pin and k[2] == kind]
            if not keys:
                report(False, f"{pin}: no {kind} arc in both models")
                continue
            key = max(keys, key=lambda k: slow[k])
            report(fast[key] < slow[key],
                   f"{pin} {key[2]} from {key[1]} {key[-1]}: slow {slow[key]:.3f} ns, "
                   f"fast {fast[key]:.3f} ns")
        slower = [k for k in common if fast[k] >= slow[k]]
        if common:
            ratio = max((fast[k] / slow[k] for k in common if slow[k] > 0), default=float("inf"))
            report(not slower, f"fast below slow on {len(common) - len(slower)} of {len(common)} "
                   f"tables at {SLEW} ns and {LOAD} pF, largest fast/slow {ratio:.2f}")

    if faults:
        print(f"views check: {faults} fault{'s' if faults > 1 else ''}")
        return 1
    print("views check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
