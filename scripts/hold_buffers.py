#!/usr/bin/env python3
"""Hold buffers of a routed layout by cause, from the tables of scripts/hold_buffers.tcl."""

import argparse
import collections
import csv
import os
import sys

SIGNOFF_MODES = ("func", "shift")


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"hold: missing table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold: empty table {path}")
    return rows


def number(text):
    return None if text in ("", "-") else float(text)


def domain_name(gate):
    if gate in ("clk", "pclk"):
        return f"{gate}, ungated"
    return gate.replace(".u_clock_gate.u_cell", "").replace("u_aggregation_core.", "")


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder with the tables of every mode")
    parser.add_argument("--corner", default="FF", help="corner of the tables")
    parser.add_argument("--slow", default="", help="second corner whose sign-off modes are read too")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="hold slack that the repair keeps in hand (ps)")
    parser.add_argument("--leaves", type=int, default=15, help="leaves listed")
    arguments = parser.parse_args()

    # Runs of the sign-off modes at each corner, then the layout constraints at the first corner
    corners = [arguments.corner] + ([arguments.slow] if arguments.slow else [])
    signoff_runs = [(mode, corner) for corner in corners for mode in SIGNOFF_MODES]
    layout_run = ("layout", arguments.corner)
    modes = {}
    for mode, corner in signoff_runs + [layout_run]:
        for row in read_table(os.path.join(arguments.work, f"buffers_{mode}_{corner}.tsv")):
            modes.setdefault(row["buffer"], {})[(mode, corner)] = row

    functional = f"func_{arguments.corner}"
    leaves = {row["leaf"]: row for row in read_table(os.path.join(arguments.work, f"leaves_{functional}.tsv"))}
    links = read_table(os.path.join(arguments.work, f"links_{functional}.tsv"))
    macros = read_table(os.path.join(arguments.work, f"macros_{functional}.tsv"))

    def domain(leaf):
        return domain_name(leaves[leaf]["gate"]) if leaf in leaves else "port"

    # Each buffer takes the class of the sign-off run whose worst path through it fails by the most
    # without the hold buffers on it. A buffer that no sign-off run needs is charged to the layout
    # constraints if they need it, else it stands as met without it.
    chosen = {}
    for buffer, rows in modes.items():
        needed = []
        for run in signoff_runs:
            row = rows.get(run)
            if row is None:
                sys.exit(f"hold: buffer {buffer} missing from {run[0]} at {run[1]}")
            without = number(row["slack_without_ps"])
            if without is not None and without < arguments.margin:
                needed.append((without, run))
        if needed:
            run = min(needed)[1]
            chosen[buffer] = (rows[run]["class"], " ".join(run), rows[run])
            continue
        row = rows.get(layout_run)
        without = number(row["slack_without_ps"]) if row else None
        if without is not None and without < arguments.margin:
            chosen[buffer] = ("layout only: " + row["class"], " ".join(layout_run), row)
            continue
        timed = [(number(rows[run]["slack_without_ps"]), run) for run in signoff_runs + [layout_run]
                 if number(rows[run]["slack_without_ps"]) is not None]
        if not timed:
            chosen[buffer] = ("untimed", "-", rows[signoff_runs[0]])
        else:
            run = min(timed)[1]
            chosen[buffer] = ("met without it: " + rows[run]["class"], " ".join(run), rows[run])

    total = len(chosen)
    output = []
    named = sum(1 for buffer in chosen if buffer.startswith("hold"))
    output.append(f"{total} hold buffers ({named} named hold<N>, {total - named} delay cells under other names), "
                  f"margin {arguments.margin:.0f} ps, tables in {arguments.work}\n")

    # By class
    # A class gathers the buffers that a sign-off run needs, those that only the layout constraints need,
    # and those whose paths meet hold without them.
    def split_class(name):
        for prefix, kind in (("layout only: ", "layout"), ("met without it: ", "met")):
            if name.startswith(prefix):
                return name[len(prefix):], kind
        return name, "needed"

    counts = collections.defaultdict(collections.Counter)
    runs = collections.defaultdict(collections.Counter)
    for name, run, _ in chosen.values():
        base, kind = split_class(name)
        counts[base][kind] += 1
        if kind == "needed":
            runs[base][run] += 1
    rows = []
    for base in sorted(counts, key=lambda name: -sum(counts[name].values())):
        count = sum(counts[base].values())
        split = ", ".join(f"{run} {number_of}" for run, number_of in runs[base].most_common())
        rows.append((base, count, f"{100.0 * count / total:.1f}%", counts[base]["needed"], split or "-",
                     counts[base]["layout"], counts[base]["met"]))
    output.append(table("Hold buffers by class",
                        ("class", "buffers", "share", "needed", "run of the worst path", "layout only", "met without"),
                        rows))

    # By launch and capture clock domain
    pairs = collections.Counter()
    for name, mode, row in chosen.values():
        pairs[(name, domain(row["launch_leaf"]), domain(row["capture_leaf"]))] += 1
    rows = [(name, launch, capture, count) for (name, launch, capture), count in pairs.most_common(20)]
    output.append(table("Hold buffers by class and clock domain of launch and capture",
                        ("class", "launch domain", "capture domain", "buffers"), rows))

    # By capture leaf
    per_leaf = collections.defaultdict(collections.Counter)
    for name, mode, row in chosen.values():
        if row["capture_leaf"] != "-":
            per_leaf[row["capture_leaf"]][name] += 1
    ranked = sorted(per_leaf.items(), key=lambda item: -sum(item[1].values()))
    rows = []
    for leaf, counts in ranked[:arguments.leaves]:
        info = leaves.get(leaf, {})
        rows.append((leaf, domain(leaf), info.get("registers", "-"), info.get("mean_ps", "-"), sum(counts.values()),
                     ", ".join(f"{name} {count}" for name, count in counts.most_common(3))))
    output.append(table(f"Capture leaves with the most hold buffers ({len(per_leaf)} leaves have any)",
                        ("capture leaf", "domain", "registers", "mean clock (ps)", "buffers", "largest classes"), rows))

    # Clock domains
    domains = collections.defaultdict(lambda: [0, 0.0, 0])
    for leaf, info in leaves.items():
        if info["mean_ps"] == "-" or int(info["registers"]) == 0:
            continue
        entry = domains[domain(leaf)]
        entry[0] += int(info["registers"])
        entry[1] += int(info["registers"]) * float(info["mean_ps"])
        entry[2] += 1
    rows = [(name, leaves_count, registers, f"{total_time / registers:.1f}")
            for name, (registers, total_time, leaves_count) in sorted(domains.items(), key=lambda item: item[1][1] / item[1][0])]
    output.append(table("Register clock arrival by domain (mean of early and late)",
                        ("domain", "leaves", "registers", "mean clock (ps)"), rows))

    # Scan links
    kinds = collections.defaultdict(lambda: [0, 0, 0, []])
    for link in links:
        launch_leaf, capture_leaf = link["launch_leaf"], link["capture_leaf"]
        if launch_leaf == "-" or link["skew_ps"] == "-":
            kind = "from a port or untimed"
        elif launch_leaf == capture_leaf:
            kind = "same leaf"
        elif domain(launch_leaf) == domain(capture_leaf):
            kind = "other leaf, same domain"
        else:
            kind = "other domain"
        entry = kinds[kind]
        entry[0] += 1
        buffers = int(link["hold_buffers"])
        entry[1] += buffers > 0
        entry[2] += buffers
        if link["mean_skew_ps"] != "-":
            entry[3].append(abs(float(link["mean_skew_ps"])))
    rows = []
    for kind in ("same leaf", "other leaf, same domain", "other domain", "from a port or untimed"):
        if kind not in kinds:
            continue
        count, buffered, buffers, skews = kinds[kind]
        mean_skew = f"{sum(skews) / len(skews):.1f}" if skews else "-"
        rows.append((kind, count, buffered, buffers, mean_skew))
    output.append(table("Scan links (flop or port to the next scan input)",
                        ("link", "links", "with hold buffers", "hold buffers", "mean of absolute skew (ps)"),
                        rows))

    # Scan links between domains, by direction
    directions = collections.defaultdict(lambda: [0, 0, []])
    for link in links:
        if link["launch_leaf"] == "-" or link["skew_ps"] == "-":
            continue
        key = (domain(link["launch_leaf"]), domain(link["capture_leaf"]))
        entry = directions[key]
        entry[0] += 1
        entry[1] += int(link["hold_buffers"])
        entry[2].append(float(link["mean_skew_ps"]))
    ranked = sorted(directions.items(), key=lambda item: -item[1][1])
    rows = [(launch, capture, count, buffers, f"{sum(skews) / len(skews):.1f}")
            for (launch, capture), (count, buffers, skews) in ranked[:12]]
    output.append(table("Scan links by launch and capture domain",
                        ("launch domain", "capture domain", "links", "hold buffers", "mean skew (ps)"), rows))

    # Macro clocks
    per_macro = collections.Counter()
    for name, mode, row in chosen.values():
        if name.endswith("into macro"):
            per_macro[row["endpoint"].split("/")[0]] += 1
    rows = []
    for macro in macros:
        rows.append((macro["macro"], macro["clock_pin"], macro["clock_late_ps"], macro["driver_early_ps"],
                     macro["lead_hold_ps"], macro["lead_late_ps"], per_macro[macro["macro"]] if macro["clock_pin"] != "rclk" else "-"))
    output.append(table("Macro clocks against their earliest driver",
                        ("macro", "pin", "clock, late (ps)", "driver, early (ps)", "lead for hold (ps)",
                         "lead, late against late (ps)", "hold buffers"), rows))

    print("\n".join(output))


if __name__ == "__main__":
    main()
