#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ["clock tree", "clock gates", "flops", "latches", "hold buffers", "other buffers and inverters",
          "combinational", "macros", "taps and fill"]
PARTS = ["internal", "switching", "leakage"]


class Unreadable(Exception):
    pass


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path} does not start with the header of the power check's instance table")
    instances = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, not 6: {line!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path} line {number}: a power that is not a number: {line!r}")
        instances.append((fields[0], fields[1], watts))
    if not instances:
        raise Unreadable(f"{path} lists no instance")
    return instances


# buffers and inverters with a pin on a net of the clock tree, from the netlist that was measured
def clock_net_cells(netlist):
    try:
        text = netlist.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {netlist}: {error}")
    found = set()
    for cell, name, pins in re.findall(r"^\s*((?:BUF|INV|HB)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(r"\.\w+\(\s*clknet_", pins):
            found.add(name.lstrip("\\"))
    if not found:
        raise Unreadable(f"{netlist} has no buffer or inverter on a clknet_ net")
    return found


def group_of(name, cell, clock_cells):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"clkbuf_|clkload", name) or name in clock_cells:
        return "clock tree"
    # repair_timing -hold names its buffers hold<N>
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.match(r"(DFF|SDF)", cell):
        return "flops"
    if cell.startswith("DLL"):
        return "latches"
    if re.match(r"(BUF|INV|HB)", cell):
        return "other buffers and inverters"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "taps and fill"
    return "combinational"


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def milliwatts(value):
    return f"{value * 1e3:10.3f}"


def print_table(title, rows, total):
    print(f"{title:32} {'cells':>8} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10} {'share':>7}")
    for key, (count, parts) in rows:
        print(f"{key:32} {count:8d} {milliwatts(parts[0])} {milliwatts(parts[1])} {milliwatts(parts[2])} "
              f"{milliwatts(sum(parts))} {100 * sum(parts) / total:6.1f}%")
    count = sum(count for _, (count, _) in rows)
    sums = [sum(parts[index] for _, (_, parts) in rows) for index in range(3)]
    print(f"{'all':32} {count:8d} {milliwatts(sums[0])} {milliwatts(sums[1])} {milliwatts(sums[2])} {milliwatts(sum(sums))}")
    print()


def main():
    parser = argparse.ArgumentParser(description="power of a signoff power run by group of cells and by unit")
    parser.add_argument("out", type=pathlib.Path, help="the --out folder of the signoff run")
    parser.add_argument("--netlist", type=pathlib.Path, required=True, help="the netlist of the measured database")
    parser.add_argument("--limits", type=pathlib.Path, help="a configuration whose [power.macro_mw] the check added")
    args = parser.parse_args()

    try:
        instances = read_instances(args.out / "power" / "instances.tsv")
        clock_cells = clock_net_cells(args.netlist)
        report = json.loads((args.out / "report.json").read_text())
        macro_mw = {}
        if args.limits:
            macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    except (Unreadable, OSError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    groups = collections.defaultdict(lambda: [0, [0.0, 0.0, 0.0]])
    units = collections.defaultdict(lambda: [0, [0.0, 0.0, 0.0]])
    added = 0.0
    for name, cell, watts in instances:
        parts = watts[:3]
        if abs(sum(parts) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            print(f"power_groups: {name}: the parts do not add up to its total", file=sys.stderr)
            return 1
        for table, key in ((groups, group_of(name, cell, clock_cells)), (units, unit_of(name))):
            table[key][0] += 1
            table[key][1] = [total + part for total, part in zip(table[key][1], parts)]
    total = sum(sum(parts) for _, parts in groups.values())

    # the check adds the stated macro powers to each macro after the timer's figures; they go in
    # as internal power here, which is where the timer would put a macro's own power
    for name, cell, watts in instances:
        if cell in macro_mw:
            added += macro_mw[cell] / 1e3
            for table, key in ((groups, "macros"), (units, unit_of(name))):
                table[key][1][0] += macro_mw[cell] / 1e3
    grand = total + added

    print(f"{args.out / 'power' / 'instances.tsv'}: {len(instances)} instances")
    print_table("group", [(group, groups[group]) for group in GROUPS if group in groups], grand)
    print_table("unit", sorted(units.items()), grand)

    figures = report.get("figures", {})
    if "power_mw" not in figures:
        print(f"power_groups: {args.out / 'report.json'} has no power_mw figure", file=sys.stderr)
        return 1
    lines = [("instances.tsv", total * 1e3)]
    if args.limits:
        lines += [(f"stated macro power, {args.limits}", added * 1e3), ("instances.tsv and macro power", grand * 1e3)]
    lines.append(("report power_mw", figures["power_mw"]))
    for part in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"):
        if f"{part}_power_mw" in figures:
            lines.append((f"report {part}_power_mw", figures[f"{part}_power_mw"]))
    for label, value in lines:
        print(f"{label:48} {value:10.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
