#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(text):
    print(f"FAIL  xor_below_v1     {text}")
    sys.exit(1)


# KIT LAYERS
# The technology LEF gives the layer stack from the bottom up, and the
# technology file's LEF/DEF map gives the GDS layer of each LEF layer. Every
# GDS layer number that V1 or a layer above it maps to is left out, and every
# other layer of the layer properties and of the map is compared.
def kit_layers(platform):
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for path in (tech_lef, tech_file, properties):
        if not os.path.isfile(path):
            fail(f"kit file {path} is missing")

    with open(tech_lef) as stream:
        stack = re.findall(r"^LAYER\s+(\S+)", stream.read(), re.MULTILINE)
    if "V1" not in stack:
        fail(f"{tech_lef} has no layer V1")
    below = [name.upper() for name in stack[:stack.index("V1")]]
    above = {name.upper() for name in stack[stack.index("V1"):]}

    layer_map = ElementTree.parse(tech_file).getroot().findtext("./reader-options/lefdef/layer-map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map or "")
    if not entries:
        fail(f"no LEF/DEF layer map in {tech_file}")
    names = {}
    above_numbers = set()
    required = set()
    for name, layer, datatype in entries:
        key = (int(layer), int(datatype))
        base = name.split(".")[0].upper()
        names.setdefault(key, name)
        if base in above:
            above_numbers.add(key[0])
        elif base in below and "." not in name:
            required.add(key)

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            label = " ".join((entry.findtext("name") or "").split()[3:])
            if label:
                names[key] = label
            else:
                names.setdefault(key, "")

    compared = {key: label for key, label in names.items() if key[0] not in above_numbers}
    if not required:
        fail("the kit maps no LEF layer below V1")
    return compared, above_numbers, required


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {tops}, expected {top_name} alone")
    return layout, top


# Placements of each cell under the top, counting every member of an array
def placements(layout, top):
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count[index] * instance.size()
    return count


def flat_shapes(layout, counts, layer_index):
    if layer_index is None:
        return 0
    return sum(layout.cell(index).shapes(layer_index).size() * times for index, times in counts.items())


def find_layer(layout, key):
    index = layout.find_layer(key[0], key[1])
    return index if index is not None and index >= 0 else None


def flat_texts(layout, top, counts, layer_index):
    found = set()
    if layer_index is None:
        return found
    if not any(next(iter(layout.cell(index).shapes(layer_index).each(db.Shapes.STexts)), None)
               for index in counts):
        return found
    walker = top.begin_shapes_rec(layer_index)
    walker.shape_flags = db.Shapes.STexts
    while not walker.at_end():
        text = walker.shape().text.transformed(walker.trans())
        found.add((text.string, text.x, text.y))
        walker.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True)
    parser.add_argument("--a1", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile-um", type=float, default=20.0)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    compared, above_numbers, required = kit_layers(platform)
    layout_a0, top_a0 = read_layout(arguments.a0, arguments.top)
    layout_a1, top_a1 = read_layout(arguments.a1, arguments.top)
    if abs(layout_a0.dbu - layout_a1.dbu) > 1e-12:
        fail(f"database units differ: {layout_a0.dbu} and {layout_a1.dbu} um")

    # Layers in either file that the kit does not list are compared as well,
    # unless their number is one of V1 and above
    keys = dict(compared)
    for layout in (layout_a0, layout_a1):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key not in keys and info.layer not in above_numbers:
                keys[key] = "not in the kit's layer list"
    keys = sorted(keys.items())

    # FLAT XOR
    # Both top cells are flattened tile by tile, every layer in one pass
    counts_a0 = placements(layout_a0, top_a0)
    counts_a1 = placements(layout_a1, top_a1)
    shapes = {key: (flat_shapes(layout_a0, counts_a0, find_layer(layout_a0, key)),
                    flat_shapes(layout_a1, counts_a1, find_layer(layout_a1, key))) for key, label in keys}
    processor = db.TilingProcessor()
    processor.dbu = layout_a0.dbu
    processor.tile_size(arguments.tile_um, arguments.tile_um)
    processor.threads = arguments.threads
    outputs = {}
    for number, (key, label) in enumerate(keys):
        if shapes[key] == (0, 0):
            continue
        index_a0 = find_layer(layout_a0, key)
        index_a1 = find_layer(layout_a1, key)
        for name, layout, top, index in (("a", layout_a0, top_a0, index_a0), ("b", layout_a1, top_a1, index_a1)):
            if index is None:
                index = layout.layer(key[0], key[1])
            processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("A0 and A1 below V1")

    # REPORT
    lines = [f"GDS XOR below V1 of {arguments.top}", f"A0 {arguments.a0}", f"A1 {arguments.a1}", "",
             f"{'layer':<9} {'name':<28} {'A0 shapes':>11} {'A1 shapes':>11} {'XOR':>7} {'texts':>6}"]
    differing = []
    missing = []
    for key, label in keys:
        index_a0 = find_layer(layout_a0, key)
        index_a1 = find_layer(layout_a1, key)
        shapes_a0, shapes_a1 = shapes[key]
        xor = outputs[key].merged().count() if key in outputs else 0
        texts = len(flat_texts(layout_a0, top_a0, counts_a0, index_a0)
                    ^ flat_texts(layout_a1, top_a1, counts_a1, index_a1))
        layer = f"{key[0]}/{key[1]}"
        lines.append(f"{layer:<9} {label:<28} {shapes_a0:>11} {shapes_a1:>11} {xor:>7} {texts:>6}")
        if xor or texts:
            differing.append(f"{layer} XOR {xor}" + (f" texts {texts}" if texts else ""))
        if key in required and (shapes_a0 == 0 or shapes_a1 == 0):
            missing.append(f"{layer} {label}")

    lines.append("")
    if missing:
        lines.append(f"FAIL  layers_present   empty in A0 or A1: {', '.join(missing)}")
    else:
        names = ", ".join(f"{key[0]}/{key[1]}" for key in sorted(required))
        lines.append(f"PASS  layers_present   {names} hold shapes in both")
    if differing:
        lines.append(f"FAIL  xor_below_v1     {len(differing)} of {len(keys)} layers differ: {', '.join(differing)}")
    else:
        lines.append(f"PASS  xor_below_v1     {len(keys)} layers, XOR empty on every one")

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if missing or differing else 0)


if __name__ == "__main__":
    main()
