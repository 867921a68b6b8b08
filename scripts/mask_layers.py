"""Layers whose shapes differ between two routed DEFs: python3 mask_layers.py TECH.lef START.def FINAL.def

A metal-only change must leave every cell and the layers below the first metal alone; this lists the routing and
cut layers that it changed, which are the masks of the new stepping, and the nets whose wiring changed.
"""
import collections
import re
import sys

ROUTE_LAYER = re.compile(r"^(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD))\s+(\S+)")


def via_layers(lef_file, def_file):
    """Cut and metal layers of each via by name, from the technology LEF and the DEF's own vias."""
    layers = {}
    name = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    section = False
    with open(def_file) as design:
        for line in design:
            if line.startswith("VIAS "):
                section = True
            elif line.startswith("END VIAS"):
                break
            elif section and line.strip().startswith("- "):
                words = line.split()
                found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if found:
                    layers[words[1]] = list(found[0])
                else:
                    layers[words[1]] = sorted(set(re.findall(r"\+ RECT (\S+)", line)))
    return layers


def read_routes(def_file, vias):
    """Every net's routing as a set of (layer, statement) per layer, and the component placements."""
    routes = collections.defaultdict(lambda: collections.defaultdict(set))
    components = {}
    section = None
    net = None
    statement = ""
    with open(def_file) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    components[parts[1]] = " ".join(parts[2:])
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = (section, words[1])
                    continue
                match = ROUTE_LAYER.match(stripped)
                if not match:
                    continue
                layer = match.group(1)
                shape = " ".join(stripped.split()[1:]) if stripped.startswith("NEW") else " ".join(stripped.split()[2:])
                routes[net][layer].add(shape)
                for token in re.findall(r"\)\s+(\S+)", shape):
                    if token in vias:
                        for via_layer in vias[token]:
                            routes[net][via_layer].add(shape + " " + token)
    return routes, components


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_layers.py TECH.lef START.def FINAL.def")
    lef_file, start_file, final_file = sys.argv[1:]
    vias = via_layers(lef_file, final_file)
    vias.update({name: layer for name, layer in via_layers(lef_file, start_file).items() if name not in vias})
    start, start_cells = read_routes(start_file, vias)
    final, final_cells = read_routes(final_file, vias)
    if not start or not final or not start_cells or not final_cells:
        sys.exit("mask layers: no nets or components read")

    changed_layers = collections.Counter()
    changed_nets = []
    for net in sorted(set(start) | set(final)):
        layers = set(start.get(net, {})) | set(final.get(net, {}))
        differ = [layer for layer in layers if start.get(net, {}).get(layer, set()) != final.get(net, {}).get(layer, set())]
        if differ:
            changed_nets.append(net)
            for layer in differ:
                changed_layers[layer] += 1
    moved = sorted(name for name in set(start_cells) | set(final_cells)
                   if start_cells.get(name) != final_cells.get(name))

    print(f"mask layers: {len(changed_nets)} nets rewired, {len(moved)} components added, removed or changed")
    for layer in sorted(changed_layers, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
        print(f"  {layer:6s} {changed_layers[layer]:5d} nets")
    untouched = sorted({layer for net in final.values() for layer in net} - set(changed_layers))
    print("  unchanged: " + (" ".join(untouched) or "none"))
    for name in moved[:20]:
        print(f"  component {name}: {start_cells.get(name)} -> {final_cells.get(name)}")
    if moved:
        sys.exit(1)


main()
