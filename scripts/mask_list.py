#!/usr/bin/env python3
"""Mask list of a layout change: the GDS layers whose flattened geometry differs between two GDS files of one top."""

import argparse
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")

MASK_PURPOSES = {"drawing", "pin", "label", "net"}


class Refused(Exception):
    pass


# Kit layer map
def lef_layer_types(path):
    types = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                types.setdefault(layer.upper(), words[1])
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
    return types


def kit_layer_names(properties_path, technology_path):
    """(layer, datatype) to (layer name, purpose) from the layer properties, then the LEF/DEF map."""
    names = {}
    for entry in ElementTree.parse(properties_path).iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source and label:
            names[(int(source[1]), int(source[2]))] = (label[0], " ".join(label[1:]).lower() or "drawing")

    technology = ElementTree.parse(technology_path).getroot()
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    return names


def classify(key, names, lef_types):
    if key not in names:
        return None
    base, purpose = names[key]
    # A pin or label layer of a metal keeps a row of its own and counts as that metal's
    # mask. Pin shapes sit on the wire and are merged into the metal when the mask is
    # made, and LVS reads a label with the metal it names, so a change to either needs
    # that metal's mask and no base mask. Blockages are abstract shapes that no mask is
    # made from, so a change there counts as other. V0 is a via because the technology
    # LEF makes it a cut layer.
    if purpose not in MASK_PURPOSES:
        return "other"
    return {"ROUTING": "metal", "CUT": "via"}.get(lef_types.get(base.upper()), "other")


# Layouts
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Refused(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise Refused(f"{path} has the top cells {' '.join(tops) or 'none'}, not {top_name} alone")
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Comparison of one layer, in the forked workers
# Each worker keeps its deep shape stores from layer to layer, so that the cell tree of
# each layout is built once. Texts go to a store of their own, as small boxes that carry
# their string, and compare only with boxes of the same string. Coincident texts of one
# string count once.
LAYOUTS = []
STORES = []


def stores():
    if not STORES:
        labels = db.DeepShapeStore()
        labels.text_enlargement = 1
        labels.text_property_name = "text"
        STORES.extend((db.DeepShapeStore(), labels))
    return STORES


def region(layout, key, store, flags=None):
    index = layer_indexes(layout).get(key)
    if index is None:
        return db.Region()
    shapes = layout.top_cell().begin_shapes_rec(index)
    if flags is not None:
        shapes.shape_flags = flags
    return db.Region(shapes, store)


def has_texts(layout, key):
    index = layer_indexes(layout).get(key)
    return index is not None and any(
        next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def compare_layer(key):
    old, new = LAYOUTS
    shapes, labels = stores()
    difference = region(old, key, shapes) ^ region(new, key, shapes)
    area = difference.area() * old.dbu * old.dbu
    polygons = difference.count()

    changed_texts = 0
    if has_texts(old, key) or has_texts(new, key):
        old_texts = region(old, key, labels, db.Shapes.STexts)
        new_texts = region(new, key, labels, db.Shapes.STexts)
        same = db.PropertyConstraint.SamePropertiesConstraint
        changed_texts = old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()
    return key, area, polygons, changed_texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="CSV of the differing layers")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lyp", default=LAYER_PROPERTIES)
    parser.add_argument("--lyt", default=TECHNOLOGY)
    parser.add_argument("--tech-lef", default=TECH_LEF)
    args = parser.parse_args()
    start = time.time()
    if os.path.exists(args.out):
        os.remove(args.out)

    # Layer map and layouts
    names = kit_layer_names(args.lyp, args.lyt)
    lef_types = lef_layer_types(args.tech_lef)
    if not names or not any(kind in ("ROUTING", "CUT") for kind in lef_types.values()):
        raise Refused(f"no layer map in {args.lyp} and {args.lyt}, or no routing layers in {args.tech_lef}")
    LAYOUTS.extend(read_layout(path, args.top) for path in (args.old, args.new))
    if LAYOUTS[0].dbu != LAYOUTS[1].dbu:
        raise Refused(f"database units differ: {LAYOUTS[0].dbu} and {LAYOUTS[1].dbu} um")

    keys = sorted(set(layer_indexes(LAYOUTS[0])) | set(layer_indexes(LAYOUTS[1])))
    kinds = {key: classify(key, names, lef_types) for key in keys}
    unknown = [f"{layer}/{datatype}" for (layer, datatype), kind in kinds.items() if kind is None]
    if unknown:
        raise Refused(f"layers missing from the kit's layer map: {' '.join(unknown)}")

    # Workers fork after both files are read, so that they share the layouts
    with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
        results = pool.map(compare_layer, keys, chunksize=1)

    # A line per layer, a row per differing layer
    rows = []
    for key, area, polygons, changed_texts in results:
        name = " ".join(names[key])
        if polygons == 0 and changed_texts == 0:
            print(f"mask list {key[0]}/{key[1]} {name} {kinds[key]}: same")
            continue
        rows.append({"layer": key[0], "datatype": key[1], "name": name, "kind": kinds[key],
                     "xor_area_um2": f"{area:.6f}", "xor_polygons": polygons, "texts_changed": changed_texts})
        print(f"mask list {key[0]}/{key[1]} {name} {kinds[key]}: differs, XOR {area:.6f} um2 in {polygons} polygons, "
              f"{changed_texts} texts changed")
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["layer", "datatype", "name", "kind", "xor_area_um2",
                                                 "xor_polygons", "texts_changed"])
        writer.writeheader()
        writer.writerows(rows)

    print(f"mask list: {len(keys)} layers compared in {time.time() - start:.0f} s, {len(rows)} differ")
    base = [row for row in rows if row["kind"] == "other"]
    if base:
        print("mask list FAIL: layers other than metal and via differ: "
              + ", ".join(f"{row['layer']}/{row['datatype']} {row['name']}" for row in base))
        return 1
    masks = sorted({names[(row["layer"], row["datatype"])][0] for row in rows},
                   key=lambda mask: (mask[0], int(re.sub(r"\D", "", mask) or 0)))
    print(f"mask list pass: metal and via masks {' '.join(masks) or 'none'}")
    return 0


# Exit 1 is kept for base layers that differ, so that any refusal or crash gives 2
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Refused as error:
        print(f"mask list FAIL: {error}")
    except Exception as error:
        print(f"mask list FAIL: {error!r}")
    sys.exit(2)
