#!/usr/bin/env python3
"""Power grid of an ECO's final DEF against its start: the same VDD and VSS special wires and vias."""

import collections
import sys

SUPPLIES = ("VDD", "VSS")


class GridError(Exception):
    pass


def special_nets(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise GridError(f"{path}: {error.strerror}")

    starts = [index for index, line in enumerate(lines) if line.startswith("SPECIALNETS ")]
    ends = [index for index, line in enumerate(lines) if line.strip() == "END SPECIALNETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise GridError(f"{path}: no single SPECIALNETS section")

    nets = {}
    current = None
    for number, line in enumerate(lines[starts[0] + 1:ends[0]], start=starts[0] + 2):
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            current = words[1]
            if current in nets:
                raise GridError(f"{path}:{number}: net {current} listed twice")
            nets[current] = []
        elif current is None:
            raise GridError(f"{path}:{number}: wiring outside a net: {line.strip()}")
        nets[current].append((number, words))
    return nets


def parse_net(path, net, lines):
    # Each routed statement is LAYER WIDTH [+ SHAPE S] [+ MASK M] POINTS [VIA], after + ROUTED or NEW
    shapes = collections.Counter()
    header = True
    for number, words in lines:
        if header:
            if words[0] == "-":
                words = words[2:]
            while words and words[0] != "+":
                words = words[1:]
            if not words:
                continue
            if words[:2] == ["+", "USE"]:
                words = words[3:]
            if not words:
                continue
            if words[:2] != ["+", "ROUTED"]:
                raise GridError(f"{path}:{number}: {net}: expected + ROUTED, found {' '.join(words)}")
            header = False
            words = words[2:]
        elif words[0] == "NEW":
            words = words[1:]
        elif words == [";"]:
            header = True
            continue
        else:
            raise GridError(f"{path}:{number}: {net}: unparsed line: {' '.join(words)}")
        shapes.update(parse_statement(path, number, net, words))
    return shapes


def parse_statement(path, number, net, words):
    original = " ".join(words)
    if words and words[-1] == ";":
        words = words[:-1]
    if len(words) < 2:
        raise GridError(f"{path}:{number}: {net}: short statement: {original}")
    layer, width = words[0], words[1]
    words = words[2:]
    shape = "-"
    while words and words[0] == "+":
        if len(words) < 2 or words[1] not in ("SHAPE", "MASK"):
            raise GridError(f"{path}:{number}: {net}: unparsed option: {original}")
        if words[1] == "SHAPE":
            shape = words[2]
        words = words[3:]

    points = []
    via = None
    while words:
        if words[0] == "(":
            if len(words) < 4 or words[3] != ")":
                raise GridError(f"{path}:{number}: {net}: unparsed point: {original}")
            x, y = words[1], words[2]
            if points:
                x = points[-1][0] if x == "*" else x
                y = points[-1][1] if y == "*" else y
            if not (x.lstrip("-").isdigit() and y.lstrip("-").isdigit()):
                raise GridError(f"{path}:{number}: {net}: unparsed point: {original}")
            points.append((x, y))
            words = words[4:]
        elif via is None and len(words) == 1 and points:
            via = words[0]
            words = []
        else:
            raise GridError(f"{path}:{number}: {net}: unparsed statement: {original}")
    if not points:
        raise GridError(f"{path}:{number}: {net}: statement without points: {original}")

    found = []
    if len(points) > 1:
        found.append(("wire", layer, width, shape) + tuple(points))
    if via is not None:
        found.append(("via", layer, via, shape) + points[-1])
    if len(points) == 1 and via is None:
        raise GridError(f"{path}:{number}: {net}: a single point without a via: {original}")
    return found


def grid(path):
    nets = special_nets(path)
    result = {}
    for net in SUPPLIES:
        if net not in nets:
            raise GridError(f"{path}: no special net {net}")
        shapes = parse_net(path, net, nets[net])
        if not shapes:
            raise GridError(f"{path}: {net} has no special wiring")
        result[net] = shapes
    return result


def summary(shapes):
    counts = collections.Counter()
    for shape, number in shapes.items():
        counts[(shape[1], shape[0] + "s")] += number
    return counts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grid_frozen.py START.def FINAL.def")
    start_path, final_path = sys.argv[1], sys.argv[2]
    try:
        start = grid(start_path)
        final = grid(final_path)
    except GridError as error:
        print(f"grid frozen: FAIL: {error}")
        return 1

    failed = False
    for net in SUPPLIES:
        counts = summary(start[net])
        listing = ", ".join(f"{layer} {kind} {counts[(layer, kind)]}" for layer, kind in sorted(counts))
        print(f"{net}: {sum(start[net].values())} shapes in the start ({listing})")
        missing = start[net] - final[net]
        added = final[net] - start[net]
        for label, difference in (("missing from the final DEF", missing), ("added in the final DEF", added)):
            if difference:
                failed = True
                print(f"{net}: {sum(difference.values())} shapes {label}, for example:")
                for shape in sorted(difference)[:5]:
                    print("    " + " ".join(f"({part[0]} {part[1]})" if isinstance(part, tuple) else part
                                             for part in shape))

    if failed:
        print(f"grid frozen: FAIL: the power grid of {final_path} differs from {start_path}")
        return 1
    print(f"grid frozen: PASS: VDD and VSS special wiring and vias of {final_path} equal {start_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
