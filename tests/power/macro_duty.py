#!/usr/bin/env python3
"""Bench inputs from a design description, and the macro duty lines of a run's log.

python3 macro_duty.py sources|includes|defines|timescale|runs|workload DESIGN.json
python3 macro_duty.py check LOG [LOG ...]
python3 macro_duty.py table LOG
"""

import json
import os
import re
import sys

# One clock pin of each single-port macro and both of the union-find file
PINS = 14
DUTY_LINE = re.compile(r"^MACRO_DUTY (\S+) (\S+) enabled (\d+) gate_open (\d+) cycles (\d+) reset_cycles (\d+) "
                       r"reset_gate_open (\d+) misses (\d+)$")
ASSERTION = re.compile(r"is high while the clock gate's enable")


def fail(message):
    sys.exit(f"macro duty: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"missing design description {path}")
    with open(path) as handle:
        design = json.load(handle)
    if not design.get("bench"):
        fail(f"{path} has no bench")
    return design, design["bench"]


def existing(paths, what):
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing {what} {path}")
    return paths


# The macros' simulation models are the copy's own, one file a macro in its tb/sram
def sources(path):
    design, bench = load(path)
    folder = os.path.join(os.path.dirname(path), "tb", "sram")
    models = [os.path.join(folder, f"{macro}.v") for macro in design.get("macros") or []]
    return (existing(design["files"], "RTL file") + existing(models, "macro model")
            + existing(bench["files"], "bench file"))


def includes(path):
    design, bench = load(path)
    return existing((design.get("inc") or []) + (bench.get("inc") or []), "include folder")


def defines(path):
    design, bench = load(path)
    names = []
    for entry in (design.get("defines"), bench.get("defines")):
        if isinstance(entry, dict):
            names += [f"{name}={value}" for name, value in entry.items()]
        elif entry:
            names += list(entry)
    return names


def timescale(path):
    return [load(path)[1].get("timescale") or "1ns/1ps"]


# Each run's plusargs with the first clock's period added last, as the sign-off bench runs them
def runs(path):
    design, bench = load(path)
    existing(bench.get("data") or [], "bench data")
    period = design["clocks"][0]["period_ns"]
    if not bench.get("plusargs"):
        fail(f"{path} lists no bench runs")
    return [f"{entry} +period_ns={period}" for entry in bench["plusargs"]]


def workload(path):
    chosen = [run for run in runs(path) if "+test=workload" in run.split()]
    if len(chosen) != 1:
        fail(f"{path} has {len(chosen)} workload runs, not one")
    return chosen


def duty_lines(log):
    if not os.path.isfile(log):
        fail(f"missing log {log}")
    lines = []
    with open(log) as handle:
        for line in handle:
            if line.startswith("MACRO_DUTY"):
                match = DUTY_LINE.match(line.strip())
                if not match:
                    fail(f"{log}: cannot parse '{line.strip()}'")
                name, pin, *counts = match.groups()
                lines.append((name, pin, *map(int, counts)))
    if len(lines) != PINS or len({(name, pin) for name, pin, *_ in lines}) != PINS:
        fail(f"{log}: {len(lines)} macro duty lines, not one for each of the {PINS} macro clock pins")
    return lines


# A run passes when the bench's last verdict is BENCH PASS, no assertion fired, and every monitor reported no
# access in a cycle with its gate closed. The simulator's exit code is judged by the caller.
def check(logs):
    failed = 0
    for log in logs:
        lines = duty_lines(log)
        with open(log) as handle:
            text = handle.read()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
        fired = [line.strip() for line in text.splitlines() if ASSERTION.search(line)]
        if not fired and "enable_opens_gate" in text:
            fired = ["a message names enable_opens_gate"]
        misses = [f"{name} {pin} {counts[-1]}" for name, pin, *counts in lines if counts[-1]]
        problems = []
        if not verdicts or verdicts[-1] != "PASS":
            problems.append("no BENCH PASS")
        if fired:
            problems.append(f"the assertion fired {len(fired)} times, first: {fired[0]}")
        if misses:
            problems.append("accesses with the gate closed: " + ", ".join(misses))
        if problems:
            failed = 1
            print(f"FAIL  {log}: " + "; ".join(problems))
        else:
            print(f"pass  {log}: {PINS} clock pins, no access with its gate closed")
    return failed


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def table(log):
    lines = duty_lines(log)
    rows = [("macro", "pin", "enabled", "gate open", "cycles", "enabled %", "gate open %")]
    for name, pin, enabled, gate_open, cycles, _, _, _ in lines:
        rows.append((name, pin, str(enabled), str(gate_open), str(cycles), percent(enabled, cycles),
                     percent(gate_open, cycles)))
    enabled, gate_open, cycles = (sum(line[index] for line in lines) for index in (2, 3, 4))
    rows.append(("all pins", "", str(enabled), str(gate_open), str(cycles), percent(enabled, cycles),
                 percent(gate_open, cycles)))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for index, row in enumerate(rows):
        out.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                             for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index in (0, len(rows) - 2):
            out.append(rule)
    out.append(rule)
    print("\n".join(out))

    opened = sorted({line[6] for line in lines})
    opened = f"{opened[0]} to {opened[-1]}" if len(opened) > 1 else str(opened[0])
    print(f"\nWindow: {lines[0][4]} clk cycles, from the first edge with rst_n high to the end of the run. The "
          f"{lines[0][5]} edges before it are left out, and the gates were open in {opened} of them.")
    return 0


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip())
    command, arguments = sys.argv[1], sys.argv[2:]
    listings = {"sources": sources, "includes": includes, "defines": defines, "timescale": timescale, "runs": runs,
                "workload": workload}
    if command in listings:
        print("\n".join(listings[command](arguments[0])))
        return 0
    if command == "check":
        return check(arguments)
    if command == "table":
        return table(arguments[0])
    fail(f"unknown command {command}")


if __name__ == "__main__":
    sys.exit(main())
