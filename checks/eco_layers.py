"""Layer-by-layer XOR of the base and ECO GDS of a level.

Only the ten ECO masks may differ: V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6, every datatype.
Every other layer must be the same: M1 and below, V6, M7 and above, and every marker.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ECO_MASKS = ("V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6")
METAL_STACK = re.compile(r"^(M[1-9]|V[1-9])$")
FRONT_END = {"well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
             "LIG", "LISD", "V0", "SDT", "LVT", "SLVT", "SRAMVT"}


def layer_names(tech_file):
    """GDS layer/datatype -> name, from the layer properties the technology names,
    then from its LEF/DEF layer map for the layers those leave unnamed."""
    tech = ElementTree.parse(tech_file).getroot()
    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise RuntimeError(f"{tech_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(tech_file), properties_file)
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+)$", entry.findtext("name") or "")
        if source and label:
            names[(int(source[1]), int(source[2]))] = " ".join(label[1].split())
    layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise RuntimeError(f"no layer names in {properties_file}")
    return names, properties_file


def layer_class(name):
    """The class of a layer by the first word of its name: an ECO mask, held metal, front-end or marker."""
    base = name.split()[0] if name else ""
    if base in ECO_MASKS:
        return "eco mask"
    if METAL_STACK.match(base):
        return "held metal"
    if base in FRONT_END:
        return "front-end"
    return "marker"


def layer_name(names, layer):
    """A layer's name; a datatype that the technology leaves unnamed takes the name of its layer's
    drawing datatype, so that every datatype of a mask is classed with it."""
    if layer in names:
        return names[layer]
    drawing = names.get((layer[0], 0))
    if drawing:
        return f"{drawing.split()[0]} datatype{layer[1]}"
    return "unnamed"


def read(file):
    if not os.path.isfile(file) or os.path.getsize(file) == 0:
        raise RuntimeError(f"cannot read {file}")
    layout = db.Layout()
    layout.read(file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{file} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("report")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    lines = []
    failed = False
    started = time.time()
    try:
        names, properties_file = layer_names(options.tech)
        base, base_top = read(options.base)
        eco, eco_top = read(options.eco)
        if base.dbu != eco.dbu:
            raise RuntimeError(f"database units differ: {base.dbu} and {eco.dbu}")
        if base_top.name != eco_top.name:
            raise RuntimeError(f"top cells differ: {base_top.name} and {eco_top.name}")
        read_seconds = time.time() - started

        store = db.DeepShapeStore()
        store.threads = options.threads
        layers = sorted({(info.layer, info.datatype) for info in base.layer_infos()}
                        | {(info.layer, info.datatype) for info in eco.layer_infos()})

        def shapes(layout, top, layer, texts=False):
            index = layout.find_layer(*layer)
            if index is None:
                return db.Texts() if texts else db.Region()
            if texts:
                return db.Texts(top.begin_shapes_rec(index), store)
            return db.Region(top.begin_shapes_rec(index), store)

        rows = []
        for layer in layers:
            layer_started = time.time()
            name = layer_name(names, layer)
            kind = layer_class(name)
            difference = shapes(base, base_top, layer) ^ shapes(eco, eco_top, layer)
            area = difference.area() * base.dbu ** 2
            polygons = difference.count()
            # labels: their places as small squares, since texts have no XOR of their own
            base_labels = shapes(base, base_top, layer, texts=True)
            eco_labels = shapes(eco, eco_top, layer, texts=True)
            moved_labels = (base_labels.polygons(1) ^ eco_labels.polygons(1)).count()
            label_counts = (base_labels.count(), eco_labels.count())
            differs = polygons > 0 or moved_labels > 0 or label_counts[0] != label_counts[1]
            rows.append((layer, name, kind, differs, area, polygons, label_counts, moved_labels,
                         time.time() - layer_started))
            print(f"  {layer[0]}/{layer[1]} {name}: {'differs' if differs else 'same'}"
                  f" ({time.time() - layer_started:.1f} s)", flush=True)

        changed_base = [row for row in rows if row[3] and row[2] != "eco mask"]
        changed_metal = [row for row in rows if row[3] and row[2] == "eco mask"]
        failed = bool(changed_base)
        seconds = time.time() - started
        lines.append(f"# ECO layers: {options.base} to {options.eco}, top cell {base_top.name}")
        lines.append(f"layer names from {properties_file} and {options.tech}")
        lines.append(f"deep XOR, {options.threads} threads, {len(layers)} layers, read {read_seconds:.1f} s,"
                     f" total {seconds:.1f} s")
        lines.append(f"ECO masks (may differ): {' '.join(ECO_MASKS)}, every datatype")
        lines.append("held layers (must not differ): every other layer, M1 and below, V6 and above, markers")
        lines.append(f"{'layer':>8} {'name':<18} {'class':<10} {'result':<8} {'xor um2':>12}"
                     f" {'polygons':>9} {'labels':>17} {'moved':>7} {'seconds':>8}")
        for layer, name, kind, differs, area, polygons, labels, moved, layer_seconds in rows:
            lines.append(f"{layer[0]:>5}/{layer[1]:<3} {name:<18} {kind:<10} {'differs' if differs else 'same':<8}"
                         f" {area:>12.6f} {polygons:>9} {labels[0]:>8}/{labels[1]:<8} {moved:>7}"
                         f" {layer_seconds:>8.1f}")
        lines.append(f"ECO masks differing {len(changed_metal)}:"
                     f" {' '.join(row[1].replace(' ', '.') for row in changed_metal) or 'none'}")
        lines.append(f"held layers differing {len(changed_base)}:"
                     f" {' '.join(row[1].replace(' ', '.') for row in changed_base) or 'none'}")
        if failed:
            lines.append(f"ECO layers: FAIL, {len(changed_base)} held layers differ:"
                         f" {' '.join(row[1].replace(' ', '.') for row in changed_base)}")
        else:
            lines.append("ECO layers: PASS")
    except Exception as error:
        failed = True
        lines.append(f"# ECO layers: {options.base} to {options.eco}")
        lines.append(f"ECO layers: FAIL, {error}")

    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
