# Cell area, density and centre of every unit in a placed or routed DEF: python unit_density.py X.def
import collections
import math
import sys

import layout_view

BIN = 5.0
WEST_STACK = "u_edge_list_0.u_macro"
TREE_BUILDER = "tree builder"
REGIONS = ["beside the west stack", "band over the west stack", "band over other macros", "channels"]


# Macro columns west to east, as [west, east, top]
def macro_columns(placed, macro_names):
    columns = []
    for name in sorted(macro_names, key=lambda name: placed[name][1]):
        _, left, bottom, size_x, size_y, _ = placed[name]
        if columns and left < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], left + size_x)
            columns[-1][2] = max(columns[-1][2], bottom + size_y)
        else:
            columns.append([left, left + size_x, bottom + size_y])
    return columns


# Region of a point
# The west stack's region reaches east to the next column and takes in whatever lies west of the stack. Elsewhere a
# channel ends at the higher top of the columns on either side.
def region(x, y, columns, stack):
    stack_east = columns[stack + 1][0] if stack + 1 < len(columns) else math.inf
    if x < stack_east:
        return REGIONS[0] if y < columns[stack][2] else REGIONS[1]
    inside = [top for west, east, top in columns if west <= x < east]
    west_side = [top for west, east, top in columns if east <= x][-1:]
    east_side = [top for west, east, top in columns if x < west][:1]
    top = inside[0] if inside else max(west_side + east_side)
    return REGIONS[2] if y >= top else REGIONS[3]


# Row area in every bin
def row_area(design, scale):
    heights = sorted({y for _, y, _ in design["rows"]})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:])) * scale
    area = collections.Counter()
    for x, y, length in design["rows"]:
        left, bottom = x * scale, y * scale
        right, top = left + length * scale, bottom + height
        for column in range(int(left // BIN), int(right // BIN) + 1):
            for row in range(int(bottom // BIN), int(top // BIN) + 1):
                overlap_x = min(right, (column + 1) * BIN) - max(left, column * BIN)
                overlap_y = min(top, (row + 1) * BIN) - max(bottom, row * BIN)
                if overlap_x > 0 and overlap_y > 0:
                    area[column, row] += overlap_x * overlap_y
    return area


def main():
    def_file = sys.argv[1]
    cells = layout_view.load(def_file)
    design, placed, members = cells["design"], cells["placed"], cells["members"]
    die_left, die_bottom, die_right, die_top = cells["die"]
    if not design["rows"]:
        sys.exit(f"unit density: no rows read from {def_file}")
    if WEST_STACK not in cells["macros"]:
        sys.exit(f"unit density: no macro {WEST_STACK} in {def_file}")

    # Cell area by class and bin
    area = collections.Counter()
    bin_area = collections.defaultdict(collections.Counter)
    moment = collections.Counter()
    for index in range(len(layout_view.CLASSES)):
        for name in members[index]:
            _, left, bottom, size_x, size_y, _ = placed[name]
            x, y = left + size_x / 2, bottom + size_y / 2
            area[index] += size_x * size_y
            bin_area[int(x // BIN), int(y // BIN)][index] += size_x * size_y
            moment[index, "x"] += x * size_x * size_y
            moment[index, "y"] += y * size_x * size_y

    # Bins by the class with most area in them
    rows = row_area(design, cells["scale"])
    owned_bins = collections.Counter()
    owned_rows = collections.Counter()
    owned_area = collections.Counter()
    for position, areas in bin_area.items():
        owner = max(sorted(areas), key=lambda index: areas[index])
        owned_bins[owner] += 1
        owned_rows[owner] += rows[position]
        owned_area[owner] += areas[owner]

    total_cells = sum(len(names) for names in members.values())
    total_area = sum(area.values())
    total_rows = sum(rows.values())
    print(f"{def_file}: die {die_right - die_left:.1f} x {die_top - die_bottom:.1f} um, {total_cells:,} cells of "
          f"{total_area:,.1f} um2 in {total_rows:,.1f} um2 of rows ({100 * total_area / total_rows:.1f}%), "
          f"{BIN:g} x {BIN:g} um bins")
    print(f"{'unit':28s} {'cells':>7s} {'area um2':>10s} {'bins':>5s} {'bin rows um2':>13s} {'density':>8s} "
          f"{'centroid x, y um':>17s}")
    for index, (label, _) in enumerate(layout_view.CLASSES):
        if not members[index]:
            continue
        density = f"{100 * owned_area[index] / owned_rows[index]:.1f}%" if owned_rows[index] else "-"
        centroid = f"{moment[index, 'x'] / area[index]:.1f}, {moment[index, 'y'] / area[index]:.1f}"
        print(f"{label:28s} {len(members[index]):7,d} {area[index]:10,.1f} {owned_bins[index]:5d} "
              f"{owned_rows[index]:13,.1f} {density:>8s} {centroid:>17s}")

    # Tree builder by region
    columns = macro_columns(placed, cells["macros"])
    _, stack_left, _, _, _, _ = placed[WEST_STACK]
    stack = next(number for number, (west, east, _) in enumerate(columns) if west <= stack_left < east)
    stack_east = columns[stack + 1][0] if stack + 1 < len(columns) else die_right
    stack_top = columns[stack][2]
    bounds = [f"x < {stack_east:.1f}, y < {stack_top:.1f}", f"x < {stack_east:.1f}, y >= {stack_top:.1f}",
              "above the columns on either side", "between and among the columns"]
    unit = next(index for index, (label, _) in enumerate(layout_view.CLASSES) if label == TREE_BUILDER)
    share = collections.Counter()
    for name in members[unit]:
        _, left, bottom, size_x, size_y, _ = placed[name]
        share[region(left + size_x / 2, bottom + size_y / 2, columns, stack)] += size_x * size_y
    print(f"{TREE_BUILDER} by region (macro columns at x = "
          f"{', '.join(f'{west:.1f}-{east:.1f}' for west, east, _ in columns)} um)")
    for name, bound in zip(REGIONS, bounds):
        print(f"  {name:26s} {bound:34s} {share[name]:10,.1f} um2 {100 * share[name] / area[unit]:5.1f}%")


if __name__ == "__main__":
    main()
