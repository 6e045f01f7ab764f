#!/usr/bin/env python3
"""Cells, flops and area of the netlist with unit boundaries, by unit

Usage: unit_size.py UNITS_STAT FLAT_STAT CSV LIBERTY...
"""

import gzip
import json
import re
import sys

# Rules, first match wins: module name, instance path, unit, part
RULES = [
    (r"vie_reset_(sync|link)", r".*", "crossings", "reset synchronizers and links"),
    (r"vie_async_fifo|vie_sync", r"u_fabric\.u_fill_(req|data)_fifo(\..*)?", "crossings", "fill request and data FIFOs"),
    (r"vie_async_fifo|vie_sync", r"u_fabric\.u_line_fifo_(in|out)\.u_desc(\..*)?", "crossings", "line descriptor FIFOs"),
    (r"vie_sync", r".*", "crossings", "pointer and status synchronizers"),
    (r"dinuba_vie", r"", "top level", "video port register and hold"),
    (r"vie_parser", r"u_parser", "parser and configuration", "parser"),
    (r"vie_config", r"u_config", "parser and configuration", "shadow and active registers"),
    (r"vie_front", r"u_front", "front sideband", "F1 to F13"),
    (r"vie_warp", r"u_warp", "warp", "warp"),
    (r"vie_key_class", r"u_key\.g_class\[(?P<index>\d+)\]\.u_class", "key", "class scorer {index}"),
    (r"vie_key", r"u_key", "key", "minimum search and alpha"),
    (r"vie_gather", r"u_gather", "gather", "wrapper"),
    (r"vie_gather_tags", r"u_gather\.u_tags", "gather", "tags and fills"),
    (r"vie_gather_filter", r"u_gather\.u_filter", "gather", "banks and filter"),
    (r"vie_smooth", r"u_smooth", "smoothing and blend", "smoother"),
    (r"vie_blend", r"u_blend", "smoothing and blend", "blend and packer"),
    (r"vie_composite", r"u_composite", "composite", "composite"),
    (r"vie_outbuf", r"u_outbuf", "output buffer", "output buffer"),
    (r"vie_fabric", r"u_fabric", "top level", "fabric wrapper"),
    (r"vie_hist_control", r"u_fabric\.u_hist_control", "history reader and writer", "swap control"),
    (r"vie_hist_reader", r"u_fabric\.u_hist_reader", "history reader and writer", "reader"),
    (r"vie_hist_writer", r"u_fabric\.u_hist_writer", "history reader and writer", "writer"),
    (r"vie_line_fifo_in", r"u_fabric\.u_line_fifo_in", "line FIFOs", "incoming"),
    (r"vie_line_fifo_out", r"u_fabric\.u_line_fifo_out", "line FIFOs", "outgoing"),
    (r"vie_fill_fabric", r"u_fabric\.u_fill_fabric", "AXI master", "fill bursts"),
    (r"vie_axi_master", r"u_fabric\.u_axi_master", "AXI master", "port"),
]

# Table order, along the data flow
UNITS = [
    "top level",
    "parser and configuration",
    "front sideband",
    "warp",
    "key",
    "gather",
    "smoothing and blend",
    "composite",
    "output buffer",
    "history reader and writer",
    "line FIFOs",
    "AXI master",
    "crossings",
]

STANDARD_CELL = re.compile(r".*_ASAP7_75t_(L|SL|R)$")
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_(L|SL|R)$")


def fail(message, status=2):
    print(f"unit_size: {message}", file=sys.stderr)
    sys.exit(status)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    if not areas:
        fail("no cell areas in the Liberty files")
    return areas


def load(path):
    try:
        with open(path) as handle:
            stat = json.load(handle)
        return {name.lstrip("\\"): module for name, module in stat["modules"].items()}, stat["design"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")


def instance_counts(modules, top):
    counts = {top: 1}
    order = [top]
    for name in order:
        for child, number in modules[name]["num_cells_by_type"].items():
            child = child.lstrip("\\")
            if child in modules:
                if child not in counts:
                    order.append(child)
                counts[child] = counts.get(child, 0) + counts[name] * number
    return counts


# The front end names every module after its instance path
# (vie_warp$dinuba_vie.u_warp), so the rules see both.
def unit_of(module):
    base, _, path = module.partition("$")
    path = path.removeprefix("dinuba_vie").removeprefix(".")
    for rank, (name_rule, path_rule, unit, part) in enumerate(RULES):
        if re.fullmatch(name_rule, base):
            found = re.fullmatch(path_rule, path)
            if found:
                return unit, rank, part.format(**found.groupdict())
    return None


def tally(modules, module, areas):
    cells = flops = macros = 0
    area = 0.0
    for kind, number in modules[module]["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind in modules:
            continue
        if kind not in areas:
            fail(f"no Liberty area for cell {kind} in {module}")
        if STANDARD_CELL.fullmatch(kind):
            cells += number
            area += number * areas[kind]
            flops += number if FLOP.fullmatch(kind) else 0
        else:
            macros += number
    return [cells, flops, area, macros]


def main():
    if len(sys.argv) < 5:
        fail("usage: unit_size.py UNITS_STAT FLAT_STAT CSV LIBERTY...")
    units_path, flat_path, csv_path = sys.argv[1:4]
    areas = liberty_areas(sys.argv[4:])

    # Units
    modules, design = load(units_path)
    if "dinuba_vie" not in modules:
        fail(f"no dinuba_vie in {units_path}")
    counts = instance_counts(modules, "dinuba_vie")
    rows = {}
    orphans = []
    for module, number in counts.items():
        owner = unit_of(module)
        if owner is None:
            orphans.append(module)
            continue
        figures = tally(modules, module, areas)
        row = rows.setdefault(owner, [0, 0, 0.0, 0])
        for index, value in enumerate(figures):
            row[index] += number * value
    # A module without a unit would drop out of the table unseen.
    if orphans:
        for module in orphans:
            print(f"unit_size: module {module} belongs to no unit", file=sys.stderr)
        sys.exit(1)

    # Totals
    total = [sum(row[index] for row in rows.values()) for index in range(4)]
    if total[0] + total[3] != design["num_cells"]:
        fail(f"units hold {total[0] + total[3]} cells, the netlist {design['num_cells']}")

    flat_modules, _ = load(flat_path)
    if list(flat_modules) != ["dinuba_vie"]:
        fail(f"{flat_path} is not a flat netlist")
    flat = tally(flat_modules, "dinuba_vie", areas)

    # Table
    def place(item):
        unit, rank, part = item[0]
        return UNITS.index(unit), rank, re.sub(r"\d+", lambda number: number.group().zfill(4), part)

    lines = ["# Generated by scripts/unit_size.sh from a synthesis that keeps the unit boundaries",
             "unit,part,cells,flops,area_um2,srams"]
    for (unit, _, part), row in sorted(rows.items(), key=place):
        if row[0] or row[3]:
            lines.append(f"{unit},{part},{row[0]},{row[1]},{row[2]:.1f},{row[3]}")
    lines.append(f"total,,{total[0]},{total[1]},{total[2]:.1f},{total[3]}")
    lines.append(f"flat synthesis,,{flat[0]},{flat[1]},{flat[2]:.1f},{flat[3]}")
    with open(csv_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    difference = total[0] - flat[0]
    print(f"unit_size: {total[0]} cells with unit boundaries, {flat[0]} flat, "
          f"{difference:+d} ({100.0 * difference / flat[0]:+.2f}%)")
    print(f"unit_size: {total[2]:.1f} um2 with unit boundaries, {flat[2]:.1f} um2 flat")
    print(f"unit_size: wrote {csv_path}")


if __name__ == "__main__":
    main()
