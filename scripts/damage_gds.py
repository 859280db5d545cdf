#!/usr/bin/env python3
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

source, target, top_name = sys.argv[1:4]

tech_file = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
layer_map = ElementTree.parse(tech_file).getroot().findtext("./reader-options/lefdef/layer-map")
mapped = {name: (int(layer), int(datatype))
          for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map)}
metal = mapped["M1"]
gate = mapped["GATE"]

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# One M1 box added in a free spot near the die centre, so that it shows on
# its own in the XOR
metal_index = layout.layer(*metal)
centre = top.bbox().center()
for step in range(10000):
    box = db.Box(centre.x + step * 200, centre.y, centre.x + step * 200 + 400, centre.y + 72)
    if top.begin_shapes_rec_touching(metal_index, box.enlarged(200, 200)).at_end():
        break
else:
    sys.exit("damage: no free spot for the M1 box")
top.shapes(metal_index).insert(box)

# One standard cell with gates moved by half a gate pitch (27 nm)
gate_index = layout.layer(*gate)
cells = [instance for instance in top.each_inst()
         if "_ASAP7_75t_" in instance.cell.name and not instance.cell.bbox_per_layer(gate_index).empty()]
instance = min(cells, key=lambda item: (item.bbox().left, item.bbox().bottom, item.cell.name))
name = instance.cell.name
instance.transform(db.Trans(round(0.027 / layout.dbu), 0))

layout.write(target)
print(f"damaged: M1 box at {box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f} um, {name} moved by 0.027 um")
print(f"LAYERS {metal[0]}/{metal[1]} {gate[0]}/{gate[1]}")
