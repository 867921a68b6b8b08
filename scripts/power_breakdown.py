#!/usr/bin/env python3
"""Power of a sign-off run by figure, macro and unit: python3 power_breakdown.py FOLDER [AFTER_FOLDER]"""

import collections
import json
import math
import os
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_COUNT = 13
GROUPS = ["clock", "sequential", "combinational"]

# The instance table and the report are rounded differently, so sums are compared to this
TOLERANCE_MW = 0.001

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^clkbuf_|^clock_delay_\d+_buffer$|^macro_clock_root_buffer$")
MACRO_CLOCK_NAME = re.compile(r"_u_macro_((r|w)?clk_)?clock_(feed_\d+_)?buffer$")
NUMBER = re.compile(r"^[+-]?\d+(\.\d+)?$")

# Units, in the order of the tables
# An instance takes the first unit that matches its name. The memory wrappers' own cells are added in front of
# these from the macro instances found.
UNITS = [
    ("luma input", r"^u_tree_builder\.u_luma_input\."),
    ("bucket reader", r"^u_tree_builder\.u_bucket_reader\."),
    ("union-find unit", r"^u_tree_builder\.u_union_find_unit\."),
    ("breadth-first walk", r"^u_tree_builder\.u_breadth_first_walk\."),
    ("tree builder, other", r"^u_tree_builder\."),
    ("cost input", r"^u_aggregation_core\.u_cost_input\."),
    ("upward pass", r"^u_aggregation_core\.u_upward_pass\."),
    ("downward pass", r"^u_aggregation_core\.u_downward_pass\."),
    ("winner select", r"^u_aggregation_core\.u_winner_select\."),
    ("disparity output", r"^u_aggregation_core\.u_disparity_output\."),
    ("sequencer", r"^u_aggregation_core\.u_sequencer\."),
    ("aggregation core, other", r"^u_aggregation_core\."),
    ("APB registers", r"^u_apb_registers\."),
    ("table crossing", r"^u_table_crossing\."),
    ("status crossing", r"^u_status_crossing\."),
    ("saturation status", r"^u_saturation_status\."),
    ("resets", r"^u_(core|apb)_reset_sync\.|^[a-z]+_reset\$"),
    ("clock tree", CLOCK_TREE_NAME.pattern),
    ("hold buffers", r"^hold\d+$"),
    ("repair buffers", r"^(rebuffer|load_slew|remap)\d+$"),
    ("port and chain end buffers", r"^(input|output)\d+$|^scan_chain_\d+_end$"),
    ("spares", r"^spare_"),
    ("tap, end cap, fill", r"^(TAP_|PHY_EDGE_ROW_|FILLER_)"),
    ("logic without a unit name", r"^_\d+_$"),
]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def milliwatts(text, where):
    try:
        value = float(text) * 1e3
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    power = (report.get("checks") or {}).get("power") or {}
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    return {"figures": {name: float(figures[name]) for name in FIGURES}, "status": power.get("status", "not run"),
            "run": total[0] if total else "no total line"}


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                fail(f"{where}: cannot parse '{line.rstrip()}'")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                fail(f"{where}: empty instance or cell name")
            if name in rows:
                fail(f"{where}: instance {name} is listed twice")
            internal, switching, leakage, total = (milliwatts(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-3):
                fail(f"{where}: internal, switching and leakage do not add up to the total")
            rows[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                          "total": total}
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def group_of(name, cell):
    if CLOCK_GATE_CELL.match(cell) or CLOCK_TREE_NAME.match(name) or MACRO_CLOCK_NAME.search(name):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def analyse(folder):
    report = read_report(folder)
    instances = read_instances(folder)
    figures = report["figures"]

    # Macros
    macros = {name: row for name, row in instances.items() if not STANDARD_CELL.search(row["cell"])}
    if len(macros) != MACRO_COUNT:
        fail(f"{folder}: {len(macros)} macro instances in the instance table, not {MACRO_COUNT}")
    wrappers = sorted({re.sub(r"\.u_macro$", "", name) for name in macros})
    if any("." in wrapper for wrapper in wrappers):
        fail(f"{folder}: a macro is not a memory wrapper's u_macro: {', '.join(sorted(macros))}")

    # The table and the report must come from one run
    sums = collections.Counter()
    for row in instances.values():
        for part in ("internal", "switching", "leakage", "total"):
            sums[part] += row[part]
    macro_liberty = sum(row["total"] for row in macros.values())
    adder = figures["macro_power_mw"] - macro_liberty
    checks = [("internal", figures["internal_power_mw"]), ("switching", figures["switching_power_mw"]),
              ("leakage", figures["leakage_power_mw"]), ("total", figures["power_mw"] - adder)]
    for part, expected in checks:
        if abs(sums[part] - expected) > TOLERANCE_MW:
            fail(f"{folder}: the instance table's {part} power is {sums[part]:.4f} mW, the report's "
                 f"{expected:.4f} mW, so they are not from one run or the table is cut short")

    # Standard cells by unit and group
    wrapper_units = [
        ("memory clock gates and buffers",
         re.compile("|".join(rf"^{wrapper}(_u_macro_((r|w)?clk_)?clock_|\.u_(read_|write_)?clock_gate\.)" for wrapper in wrappers))),
        ("memory wrappers, other", re.compile("|".join(rf"^{wrapper}\." for wrapper in wrappers))),
    ]
    units = wrapper_units + [(label, re.compile(pattern)) for label, pattern in UNITS]
    power = collections.defaultdict(float)
    cells = collections.Counter()
    strays = []
    for name, row in instances.items():
        if name in macros:
            continue
        unit = next((label for label, pattern in units if pattern.search(name)), None)
        if unit is None:
            strays.append(name)
            continue
        group = group_of(name, row["cell"])
        power[unit, group] += row["total"]
        power[unit, "total"] += row["total"]
        power["all", group] += row["total"]
        cells[unit] += 1
    if strays:
        shown = ", ".join(sorted(strays)[:10])
        fail(f"{folder}: {len(strays)} instances fall into no unit, such as {shown}")
    for group in GROUPS:
        expected = figures[f"{group}_power_mw"]
        if abs(power["all", group] - expected) > TOLERANCE_MW:
            fail(f"{folder}: the {group} cells sum to {power['all', group]:.4f} mW by their names, the report "
                 f"gives {expected:.4f} mW, so the split by group does not hold")

    return {"folder": folder, "report": report, "macros": macros, "macro_liberty": macro_liberty, "adder": adder,
            "standard": sums["total"] - macro_liberty, "units": [label for label, _ in units], "power": power,
            "cells": cells}


# reStructuredText simple table
def table(title, header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width)
                         for cell, width in zip(row, widths)).rstrip()

    return "\n".join([title, "-" * len(title), "", rule, line(text[0]), rule] + [line(row) for row in text[1:]]
                     + [rule, ""])


def mw(value):
    return f"{value:.3f}"


def difference(value):
    return f"{value:+.3f}"


def total_rows(run):
    figures = run["report"]["figures"]
    rows = [(name, figures[name]) for name in FIGURES]
    rows += [("macros, Liberty (instance table)", run["macro_liberty"]),
             ("macros, power.macro_mw adder", run["adder"]),
             ("standard cells (instance table)", run["standard"])]
    return rows


def unit_rows(run):
    rows = []
    for unit in run["units"]:
        if run["cells"][unit]:
            rows.append((unit, run["cells"][unit], *(run["power"][unit, group] for group in GROUPS + ["total"])))
    return rows


def single(run):
    macro_names = sorted(run["macros"])
    print(f"Power of {run['folder']}: {run['report']['run']} (power check: {run['report']['status']})\n")
    print(table("Totals", ["figure", "mW"], [(name, mw(value)) for name, value in total_rows(run)]))
    rows = [(name, run["macros"][name]["cell"], mw(run["macros"][name]["internal"]),
             mw(run["macros"][name]["switching"]), mw(run["macros"][name]["leakage"]),
             mw(run["macros"][name]["total"])) for name in macro_names]
    rows.append(("all macros", "", "", "", "", mw(run["macro_liberty"])))
    print(table("Macros, Liberty power", ["instance", "cell", "internal", "switching", "leakage", "total mW"], rows))
    print(f"The instance table holds no power.macro_mw adder. The report's macro figure is {run['adder']:.3f} mW "
          f"above the macros' Liberty power.\n")
    rows = [(unit, count, *(mw(value) for value in values)) for unit, count, *values in unit_rows(run)]
    rows.append(("all standard cells", sum(run["cells"].values()),
                 *(mw(run["power"]["all", group]) for group in GROUPS), mw(run["standard"])))
    print(table("Standard cells by unit", ["unit", "cells", "clock", "sequential", "combinational", "total mW"],
                rows))


def compare(before, after):
    print(f"Before: {before['folder']}: {before['report']['run']} (power check: {before['report']['status']})")
    print(f"After: {after['folder']}: {after['report']['run']} (power check: {after['report']['status']})\n")
    rows = [(name, mw(value), mw(dict(total_rows(after))[name]), difference(dict(total_rows(after))[name] - value))
            for name, value in total_rows(before)]
    print(table("Totals", ["figure", "before mW", "after mW", "difference"], rows))

    rows = []
    for name in sorted(set(before["macros"]) | set(after["macros"])):
        old = before["macros"].get(name, {"cell": "", "total": 0.0})
        new = after["macros"].get(name, {"cell": "", "total": 0.0})
        rows.append((name, new["cell"] or old["cell"], mw(old["total"]), mw(new["total"]),
                     difference(new["total"] - old["total"])))
    rows.append(("all macros", "", mw(before["macro_liberty"]), mw(after["macro_liberty"]),
                 difference(after["macro_liberty"] - before["macro_liberty"])))
    print(table("Macros, Liberty power", ["instance", "cell", "before mW", "after mW", "difference"], rows))

    units = before["units"] + [unit for unit in after["units"] if unit not in before["units"]]
    rows = []
    for unit in units + ["all"]:
        if unit != "all" and not (before["cells"][unit] or after["cells"][unit]):
            continue
        label = "all standard cells" if unit == "all" else unit
        old_cells = sum(before["cells"].values()) if unit == "all" else before["cells"][unit]
        new_cells = sum(after["cells"].values()) if unit == "all" else after["cells"][unit]
        first = True
        for group in GROUPS + ["total"]:
            old = before["standard"] if (unit, group) == ("all", "total") else before["power"][unit, group]
            new = after["standard"] if (unit, group) == ("all", "total") else after["power"][unit, group]
            if group != "total" and mw(old) == mw(new) == mw(0.0):
                continue
            rows.append((label, group, old_cells if first else "", new_cells if first else "", mw(old), mw(new),
                         difference(new - old)))
            first = False
    print(table("Standard cells by unit, groups without power left out",
                ["unit", "group", "cells before", "cells after", "before mW", "after mW", "difference"], rows))


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_breakdown.py FOLDER [AFTER_FOLDER]")
    runs = [analyse(folder) for folder in sys.argv[1:]]
    if len(runs) == 1:
        single(runs[0])
    else:
        compare(*runs)


if __name__ == "__main__":
    main()
