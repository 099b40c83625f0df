#!/usr/bin/env python3
"""Power of a sign-off run by group of instances, from its power table."""
import argparse
import csv
import sys

GROUPS = ("clock network", "hold cells", "flip-flops and latches", "SRAMs", "spare cells", "other logic", "fill and taps")


def group_of(instance, cell):
    if instance.startswith(("clkbuf", "clkload", "sram_clock_root", "register_tree_delay")) or cell.startswith("sg13g2_slgcp"):
        return "clock network"
    if instance.startswith("spare_"):
        return "spare cells"
    if instance.startswith("hold"):
        return "hold cells"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")):
        return "fill and taps"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")):
        return "flip-flops and latches"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    with open(args.table, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        wanted = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            sys.exit(f"power groups: {args.table} lacks the columns {sorted(wanted)}")
        for line, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power groups: {args.table}:{line}: no power value")
            group = group_of(row["instance"], row["cell"])
            power[group] += watts
            count[group] += 1
    if sum(count.values()) == 0:
        sys.exit(f"power groups: {args.table} has no instances")

    total = sum(power.values())
    print(f"{'group':<24}{'instances':>10}{'mW':>10}")
    for group in GROUPS:
        print(f"{group:<24}{count[group]:>10}{power[group] * 1e3:>10.2f}")
    print(f"{'total':<24}{sum(count.values()):>10}{total * 1e3:>10.2f}")


if __name__ == "__main__":
    main()
