#!/usr/bin/env python3
"""Figure tables of a release run, from its sign-off reports and own-check logs"""

import argparse
import json
import re
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

README_BEGIN = "<!-- release figures: begin -->"
README_END = "<!-- release figures: end -->"
SLOW = "slow_1p08V_125C"
TYPICAL = "typ_1p20V_25C"
FAST = "fast_1p32V_m40C"
SUPPLY_VOLTS = Decimal("1.20")


class Missing(Exception):
    pass


def fixed(value, places):
    step = Decimal(1).scaleb(-places)
    return str(Decimal(str(value)).quantize(step, rounding=ROUND_HALF_UP))


def signed(value, places=3):
    text = fixed(value, places)
    return text if text.startswith("-") else "+" + text


def count(value):
    return f"{int(value):,}"


def number(text):
    return Decimal(re.match(r"\s*(-?[\d.]+(?:e[+-]?\d+)?)", text).group(1))


class Revision:
    def __init__(self, report_path):
        self.report = Path(report_path)
        if not self.report.is_file():
            raise Missing(f"{self.report}: no such report")
        data = json.loads(self.report.read_text())
        for key in ("name", "top", "verdict", "release", "figures", "checks", "inputs"):
            if key not in data:
                raise Missing(f"{self.report}: no '{key}'")
        self.name = data["name"]
        self.top = data["top"]
        self.verdict = data["verdict"]
        self.release = data["release"]
        self.figures = data["figures"]
        self.checks = data["checks"]
        self.inputs = data["inputs"]
        self.build = self.report.resolve().parents[2] / self.name
        suffix = self.name[len(self.top) + 1:]
        self.label = {"": "base", "eco": "ECO"}.get(suffix, suffix)

    def figure(self, key):
        if key not in self.figures:
            raise Missing(f"{self.report}: no figure {key}")
        return self.figures[key]

    def check(self, name):
        if name not in self.checks:
            raise Missing(f"{self.report}: no check {name}")
        return self.checks[name]

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item["text"]
        raise Missing(f"{self.report}: no item {name} in check {check}")

    def limit(self, check, name):
        match = re.search(r"\(at (?:most|least) ([\d.e+-]+)\)", self.item(check, name))
        if not match:
            raise Missing(f"{self.report}: item {check} {name} gives no limit")
        return Decimal(match.group(1))

    def passed(self, check):
        status = self.check(check)["status"]
        items = self.check(check)["items"]
        good = sum(1 for item in items if item["status"] == "pass")
        return f"{status}, {check} {good} of {len(items)}"

    def gds(self):
        for path, digest in self.inputs.items():
            if path.endswith(f"{self.name}/final/{self.top}.gds"):
                return digest
        raise Missing(f"{self.report}: no GDS among the inputs")

    def own(self, relative, pattern, every=False):
        path = self.build / relative
        if not path.is_file():
            raise Missing(f"{path}: no such own-check file")
        text = path.read_text()
        found = re.findall(pattern, text, re.M) if every else re.search(pattern, text, re.M)
        if not found:
            raise Missing(f"{path}: no line matches '{pattern}'")
        return found


# Figures of one revision

def verdict(rev):
    passed = sum(1 for check in rev.checks.values() if check["status"] == "pass")
    word = "SIGNOFF PASS" if rev.verdict == "PASS" else f"SIGNOFF {rev.verdict}"
    return f"**{word}**, {passed} checks passed"


def shift_slacks(rev):
    return ", ".join([
        signed(number(rev.item("slack", f"setup/shift/{SLOW}"))),
        signed(rev.figure(f"hold_slack_shift_{FAST}_ns")),
        signed(number(rev.item("slack", f"recovery/shift/{SLOW}"))),
        signed(number(rev.item("slack", f"removal/shift/{FAST}"))),
    ]) + " ns"


def timing_groups(rev):
    statuses = [rev.check(name)["status"] for name in ("slack", "crossings", "constrained")]
    return "pass" if all(status == "pass" for status in statuses) else "fail"


def chains(rev):
    lines = rev.own("scan_flush/flush.log", r"^FLUSH chain (\d+) (\S+) length (\d+) measured (\d+) .* ok$", every=True)
    rev.own("scan_flush/flush.log", rf"^FLUSH PASS, {len(lines)} chains$")
    return [(int(chain), clock, int(length)) for chain, clock, length, measured in lines]


def chain_summary(rev):
    lengths = [length for _, _, length in chains(rev)]
    groups = []
    for length in sorted(set(lengths), reverse=True):
        groups.append(f"{lengths.count(length)} x {count(length)}")
    return f"{', '.join(groups[:-1])} and {groups[-1]} flip-flops, FLUSH PASS"


def hold_cells(rev, group):
    return int(rev.own("final/hold_cells.rpt", rf"^{group}\s+(\d+)$").group(1))


def clock_log(corner):
    return f"final/clock_{corner}.log"


def leads(rev, corner):
    found = rev.own(clock_log(corner), r"lead ([\d.]+) to ([\d.]+) ns$", every=True)
    return f"{min(Decimal(low) for low, _ in found)} to {max(Decimal(high) for _, high in found)} ns"


def lead_band(rev):
    bands = [rev.own(clock_log(corner), r"^SRAM clock lead at the \w+ corner, band ([\d.]+) to ([\d.]+) ns$").groups()
             for corner in ("slow", "fast")]
    return f"{bands[0][0]} to {bands[0][1]} ns slow, {bands[1][0]} to {bands[1][1]} ns fast"


def latest_sink(rev, corner):
    return rev.own(clock_log(corner), r"^sinks \d+, .* latest ([\d.]+) ns").group(1)


def sram_arrivals(rev, corner):
    found = rev.own(clock_log(corner), r"/A_CLK\s+([\d.]+) to ([\d.]+) ns,", every=True)
    return f"{min(Decimal(low) for low, _ in found)} to {max(Decimal(high) for _, high in found)} ns"


def clock_arrival(rev, clock, corner):
    return f"{fixed(rev.figure(f'clock_arrival_{clock}_func_{corner}_ns'), 3)} ns"


def model_paths(rev, corner):
    found = dict((kind, (slow, fast)) for kind, slow, fast in rev.own(
        "views/handoff_check.log",
        r"^ok\s+clk_core (min|max)_clock_tree_path from .*: slow ([\d.]+) ns, fast ([\d.]+) ns$", every=True))
    if set(found) != {"min", "max"}:
        raise Missing(f"{rev.build}/views/handoff_check.log: no min and max clock tree path of clk_core")
    index = 0 if corner == "slow" else 1
    return f"{found['min'][index]} to {found['max'][index]} ns"


def port_registers(rev):
    return rev.own(clock_log("slow"), r"^port registers (\d+), .* furthest from the mean ([\d.]+) ns$").groups()


def idle(rev):
    return rev.own("idle_power/power.log",
                   r"^IDLE_POWER idle_mw ([\d.]+) load_mw ([\d.]+) ratio_pct ([\d.]+) limit_pct ([\d.]+)$").groups()


def port_skew(rev, clock, corner=SLOW):
    return rev.item("clocks", f"port_skew/func/{corner}/{clock}")


def ir_drop(rev, net):
    return number(rev.item("ir", f"drop/{net}"))


def frozen(rev):
    if rev.check("frozen")["status"] == "n/a":
        return ""
    items = rev.check("frozen")["items"]
    held = sum(1 for item in items if item["status"] == "pass")
    added = number(rev.item("goals", "cells_added"))
    rerouted = number(rev.item("goals", "nets_rerouted"))
    return (f"{added} added; frozen {held} of {len(items)}; {rerouted} nets rerouted "
            f"(goal {rev.limit('goals', 'nets_rerouted')})")


def eco_proof(rev):
    if rev.check("frozen")["status"] == "n/a":
        return ""
    return rev.passed("equiv")


def dimensions(rev):
    return (f"die {Decimal(str(rev.figure('die_width_um'))):,} x {Decimal(str(rev.figure('die_height_um'))):,} um "
            f"({count(Decimal(str(rev.figure('die_area_um2'))).quantize(1))} um2)")


def size(rev):
    return f"{count(rev.figure('synth_cells'))} synthesized, {count(rev.figure('logic_cells'))} logic"


def coverage(rev):
    lines = f"lines {fixed(rev.figure('lines_percent'), 1)}%, branches {fixed(rev.figure('branches_percent'), 1)}%"
    if rev.check("mutants")["status"] != "pass":
        # a mutants check that did not run gives no figure: say how it ended
        return f"{lines}, mutants check {rev.check('mutants')['status']}"
    return (f"{lines}, mutants {fixed(rev.figure('mutants_percent'), 1)}% and "
            f"{fixed(rev.figure('control_mutants_percent'), 1)}%")


def layout_checks(rev):
    return "; ".join(rev.passed(check) for check in ("drc", "lvs", "antenna"))


def targets(revisions):
    """Rows of the targets table: target, limit, one value a revision, source."""
    base = revisions[0]
    size_limit = re.search(r"at most ([\d.e+]+)\), .*; (\d+) planned", base.item("size", "cells"))
    rows = [
        ("verdict", "SIGNOFF PASS", verdict,
         "sign-off" + (", `--release`" if all(rev.release for rev in revisions) else "")),
        ("core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty", "slack >= 0",
         lambda rev: signed(rev.figure(f"setup_slack_func_{SLOW}_ns")) + " ns", "sign-off `setup_slack_func_slow_*`"),
        ("hold at slow and fast, 0.05 ns uncertainty, modes func and shift", "slack >= 0",
         lambda rev: signed(rev.figure("hold_slack_ns")) + " ns", "sign-off `hold_slack_ns`"),
        ("shift mode at 25 MHz: setup, hold, recovery, removal", "slack >= 0", shift_slacks,
         "sign-off slack, items `*/shift/*`"),
        ("APB clock 50 MHz, asynchronous; modes func and shift", "timed, bounded crossings", timing_groups,
         "sign-off slack, crossings, constrained"),
        ("port budgets (4.5, 5.0 and 8 ns)", "as locked", lambda rev: rev.passed("sdc"), "sign-off sdc"),
        ("electrical: slew, load, fanout, a buffer at each port", "no miss",
         lambda rev: rev.passed("electrical"), "sign-off electrical"),
        ("full scan, eight chains", "every chain shifts", chain_summary, "`make scan-flush`, `flush.log`"),
        ("hold cells on paths into the SRAMs", "1,000 (specification, Memories)",
         lambda rev: count(hold_cells(rev, "sram_write")), "final stage, `hold_cells.rpt`"),
        ("hold cells on scan-shift paths", "50 (specification, Scan)",
         lambda rev: count(hold_cells(rev, "scan_shift")), "final stage, `hold_cells.rpt`"),
        ("hold cells, all", "",
         lambda rev: count(rev.own("final/hold_cells.rpt", r"^hold cells (\d+)$").group(1)),
         "final stage, `hold_cells.rpt`"),
        ("SRAM clock lead over the registers at its pins", lead_band(base),
         lambda rev: f"{leads(rev, 'slow')} slow, {leads(rev, 'fast')} fast",
         "`make own-checks`, `A_CLK` lines"),
        ("outline", f"{count(base.limit('goals', 'die_area_um2'))} um2", dimensions, "sign-off placement, goals"),
        ("signals on Metal1 to Metal5, grid on Metal5 and TopMetal1", "no signal above Metal5",
         lambda rev: rev.passed("routing"), "sign-off routing"),
        ("ECO and metal revision: frozen macros, pins, grid and clock tree; cells added",
         "150 (ECO), 0 (metal revision)", frozen, "sign-off frozen, goals"),
        ("ECO and metal revision proved equal to the changed RTL", "", eco_proof,
         "sign-off equiv, `make eco-equiv`, `make metal-equiv`"),
        ("static IR drop per rail", f"{base.limit('ir', 'drop/VDD')}%",
         lambda rev: f"VDD {fixed(ir_drop(rev, 'VDD'), 3)}%, VSS {fixed(ir_drop(rev, 'VSS'), 3)}%",
         "sign-off ir, items `drop/VDD`, `drop/VSS`"),
        ("core-clock insertion delay, latest sink", "3.0 ns at slow",
         lambda rev: f"{latest_sink(rev, 'slow')} ns slow, {latest_sink(rev, 'fast')} ns fast",
         "`make own-checks`, `sinks` lines"),
        ("port skew, clk_core at slow", f"{base.limit('clocks', f'port_skew/func/{SLOW}/clk_core')} ns",
         lambda rev: f"{fixed(number(port_skew(rev, 'clk_core')), 3)} ns",
         "sign-off clocks, `port_skew/func/slow_*/clk_core`"),
        ("clock-pin slew at typical", f"{base.limit('clocks', f'slew/func/{TYPICAL}')} ps",
         lambda rev: f"{fixed(rev.figure('clock_slew_ps'), 1)} ps", "sign-off `clock_slew_ps`"),
        ("idle standard-cell power against full load", f"{Decimal(idle(base)[3]).normalize()}%",
         lambda rev: "{2}% ({0} of {1} mW)".format(*idle(rev)), "`make idle-power`, `IDLE_POWER` line"),
        ("power at the workload, typical; clock network", "",
         lambda rev: f"{fixed(rev.figure('power_mw'), 2)} mW; {fixed(rev.figure('clock_power_mw'), 2)} mW",
         "sign-off `power_mw`, `clock_power_mw`"),
        ("burst throughput at one ACS unit", f"{count(base.limit('goals', 'bench_burst_cycles'))} cycles",
         lambda rev: f"{count(rev.figure('bench_burst_cycles'))} cycles", "sign-off `bench_burst_cycles`"),
        ("soft bits of eight carriers within 400 us", f"{count(base.limit('goals', 'bench_latency_cycles'))} cycles",
         lambda rev: f"{count(rev.figure('bench_latency_cycles'))} cycles", "sign-off `bench_latency_cycles`"),
        ("size", f"{count(Decimal(size_limit.group(1)))} logic cells ({count(size_limit.group(2))} planned)",
         size, "sign-off `synth_cells`, `logic_cells`"),
        ("DRC (without the kit's extra rules), LVS, antennas", "no marker", layout_checks,
         "sign-off drc, lvs, antenna"),
        ("testbench, coverage, mutants, gate simulation", "as locked",
         lambda rev: "pass: " + coverage(rev) if all(rev.check(name)["status"] == "pass"
                                                     for name in ("bench", "coverage", "mutants", "gatesim"))
         else "fail: " + coverage(rev),
         "sign-off bench, coverage, mutants, gatesim"),
        ("committed views equal the rebuilt ones", "Liberty within 1%, others exact",
         lambda rev: rev.passed("rebuilt"), "sign-off rebuilt"),
    ]
    return [(target, limit, [value(rev) for rev in revisions], source) for target, limit, value, source in rows]


def integration_tables(revisions):
    tables = {}

    tables["port_registers"] = (
        ["figure"] + [rev.label for rev in revisions] + ["source"],
        [
            ["port registers on clk_core and pclk"]
            + [" and ".join(re.search(r"of (\d+) port registers", port_skew(rev, clock)).group(1)
                            for clock in ("clk_core", "pclk")) for rev in revisions]
            + ["sign-off clocks, ``port_skew/func/*`` items"],
            [f"port skew, clk_core at slow (limit {revisions[0].limit('clocks', f'port_skew/func/{SLOW}/clk_core')} ns)"]
            + [f"{fixed(number(port_skew(rev, 'clk_core')), 3)} ns" for rev in revisions]
            + [f"sign-off item ``port_skew/func/{SLOW}/clk_core``"],
            ["port-register spread, clk_core at slow, furthest from the mean"]
            + ["{1} ns ({0} registers)".format(*port_registers(rev)) for rev in revisions]
            + ["``make own-checks``, ``port registers`` line"],
        ])

    tables["supply"] = (
        ["figure"] + [rev.label for rev in revisions] + ["source"],
        [
            ["stripe pitch of each net, stripe width"] + [stripes(rev) for rev in revisions]
            + ["abstract, ``PIN VDD`` and ``PIN VSS``"],
            [f"static drop at a 100 um strap pitch, VDD (limit {revisions[0].limit('ir', 'drop/VDD')}%)"]
            + [f"{fixed(ir_drop(rev, 'VDD'), 3)}%" for rev in revisions] + ["sign-off ir, item ``drop/VDD``"],
            [f"static drop at a 100 um strap pitch, VSS (limit {revisions[0].limit('ir', 'drop/VSS')}%)"]
            + [f"{fixed(ir_drop(rev, 'VSS'), 3)}%" for rev in revisions] + ["sign-off ir, item ``drop/VSS``"],
            [f"supply current at full load, typical ({SUPPLY_VOLTS} V)"]
            + [f"{fixed(Decimal(str(rev.figure('power_mw'))) / SUPPLY_VOLTS, 1)} mA" for rev in revisions]
            + [f"sign-off ``power_mw`` / {SUPPLY_VOLTS} V"],
        ])

    clock_rows = []
    for corner, name in (("slow", SLOW), ("fast", FAST)):
        clock_rows.append([f"``clk_core``, latest sink, {corner}"] + [f"{latest_sink(rev, corner)} ns" for rev in revisions]
                          + [f"``make own-checks``, ``clock_{corner}.log``"])
    for clock in ("clk_core", "pclk"):
        for corner, name in (("slow", SLOW), ("fast", FAST)):
            clock_rows.append([f"``{clock}``, mean at the registers, {corner}"]
                              + [clock_arrival(rev, clock, name) for rev in revisions]
                              + [f"sign-off ``clock_arrival_{clock}_func_{name}_ns``"])
    for corner in ("slow", "fast"):
        clock_rows.append([f"``clk_core`` tree paths of the models, {corner}"]
                          + [model_paths(rev, corner) for rev in revisions]
                          + ["views check of ``make handoff``, ``min_clock_tree_path`` and ``max_clock_tree_path``"])
    for corner in ("slow", "fast"):
        clock_rows.append([f"SRAM clock pins, arrival by the branch, {corner}"]
                          + [sram_arrivals(rev, corner) for rev in revisions]
                          + [f"``make own-checks``, ``clock_{corner}.log``, ``A_CLK`` lines"])
    bands = dict(zip(("slow", "fast"), re.findall(r"([\d.]+ to [\d.]+ ns)", lead_band(revisions[0]))))
    for corner in ("slow", "fast"):
        clock_rows.append([f"SRAM lead over the registers at its pins, least hold to most setup lead, {corner} "
                           f"(band {bands[corner]})"]
                          + [leads(rev, corner) for rev in revisions]
                          + [f"``make own-checks``, ``clock_{corner}.log``, ``A_CLK`` lines"])
    tables["clocks"] = (["figure"] + [rev.label for rev in revisions] + ["source"], clock_rows)

    chain_rows = []
    for chain, clock, length in chains(revisions[0]):
        chain_rows.append([str(chain), f"``{clock}``"]
                          + [count(dict((c, l) for c, _, l in chains(rev))[chain]) for rev in revisions]
                          + ["``make scan-flush``, ``flush.log``"])
    tables["scan_chains"] = (["chain", "clock"] + [f"flip-flops, {rev.label}" for rev in revisions] + ["source"],
                             chain_rows)

    tables["power"] = (
        ["figure"] + [rev.label for rev in revisions] + ["source"],
        [
            ["whole block at full load, typical"] + [f"{fixed(rev.figure('power_mw'), 2)} mW" for rev in revisions]
            + ["sign-off ``power_mw``"],
            ["SRAMs at full load, typical"] + [f"{fixed(rev.figure('macro_power_mw'), 2)} mW" for rev in revisions]
            + ["sign-off ``macro_power_mw``"],
            ["standard cells at full load, typical"] + [f"{idle(rev)[1]} mW" for rev in revisions]
            + ["``make idle-power``, ``load_mw``"],
            ["standard cells in idle, typical"] + [f"{idle(rev)[0]} mW" for rev in revisions]
            + ["``make idle-power``, ``idle_mw``"],
            [f"idle against full load (limit {Decimal(idle(revisions[0])[3]).normalize()}%)"]
            + [f"{idle(rev)[2]}%" for rev in revisions] + ["``make idle-power``, ``ratio_pct``"],
        ])
    return tables


def stripes(rev):
    path = rev.build / "views" / "handoff" / f"{rev.top}.lef"
    if not path.is_file():
        raise Missing(f"{path}: no such abstract")
    found = re.search(r"^\s*PIN VDD\b(.*?)^\s*END VDD\b", path.read_text(), re.M | re.S)
    if not found:
        raise Missing(f"{path}: no PIN VDD")
    boxes = [tuple(Decimal(value) for value in box)
             for box in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", found.group(1))]
    height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
    full = sorted({box[0]: box for box in boxes if box[3] - box[1] == height}.values())
    if len(full) < 2:
        raise Missing(f"{path}: fewer than two VDD stripes of full height")
    steps = [b[0] - a[0] for a, b in zip(full, full[1:])]
    pitch = max(set(steps), key=steps.count)
    return f"{pitch.normalize()} um, {(full[0][2] - full[0][0]).normalize()} um"


# Output

def markdown(revisions, rows):
    lines = ["| target | limit | " + " | ".join(rev.label for rev in revisions) + " | source |",
             "|---" * (len(revisions) + 3) + "|"]
    for target, limit, values, source in rows:
        lines.append("| " + " | ".join([target, limit] + values + [source]) + " |")
    return lines


def rst_code(text):
    return re.sub(r"`([^`]+)`", r"``\1``", text).replace("**", "")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else "\\"))
    return lines


def run_title(commit, revisions):
    sums = ", ".join(f"{rev.label} GDS ``{rev.gds()[:8]}``" for rev in revisions)
    return f"Release run of {commit} ({sums})"


def notice(commit):
    return [f".. Written by flow/release_figures.py from the release run of {commit}.",
            "   Run it again after a release run instead of editing this file.", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", required=True, help="commit of the release run")
    parser.add_argument("--readme", default="README.md")
    parser.add_argument("--out", default="doc/figures")
    parser.add_argument("reports", nargs="+", help="report.json of each revision, the base first")
    args = parser.parse_args()

    try:
        revisions = [Revision(path) for path in args.reports]
        if len({rev.name for rev in revisions}) != len(revisions):
            raise Missing("two reports of one revision")
        if revisions[0].name != revisions[0].top:
            raise Missing(f"the first report is {revisions[0].name}, not the base {revisions[0].top}")
        rows = targets(revisions)
        tables = integration_tables(revisions)
        title = run_title(args.commit, revisions)
        readme = Path(args.readme).read_text()
        if readme.count(README_BEGIN) != 1 or readme.count(README_END) != 1:
            raise Missing(f"{args.readme}: no single marked block")
    except Missing as fault:
        sys.exit(f"release figures: {fault}; nothing written")

    head, rest = readme.split(README_BEGIN)
    _, tail = rest.split(README_END)
    block = [README_BEGIN,
             f"<!-- Written by flow/release_figures.py; run it again after a release run instead of editing. -->",
             "", title.replace("``", "`") + ":", ""] + markdown(revisions, rows) + ["", README_END]
    Path(args.readme).write_text(head + "\n".join(block) + tail)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    target_rows = [[rst_code(cell) for cell in [target, limit] + values + [source]]
                   for target, limit, values, source in rows]
    verdict_rows = [[rev.label, rst_code(verdict(rev)),
                     "``--release``" if rev.release else "without ``--release``"] for rev in revisions]
    files = {
        "targets.rst": list_table(title, ["target (hand-off sheet)", "limit"] + [rev.label for rev in revisions]
                                  + ["source"], target_rows, [28, 14] + [18] * len(revisions) + [22]),
        "verdicts.rst": list_table(title, ["revision", "verdict", "bars"], verdict_rows, [20, 50, 30]),
    }
    for name, (header, table_rows) in tables.items():
        files[f"{name}.rst"] = list_table(title, header, table_rows)
    for name, lines in files.items():
        (out / name).write_text("\n".join(notice(args.commit) + lines) + "\n")
    print(f"release figures: {args.readme} and {len(files)} tables in {out} from the release run of {args.commit}")


if __name__ == "__main__":
    main()
