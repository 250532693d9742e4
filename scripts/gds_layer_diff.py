# ============================================================================
# gds_layer_diff.py : two GDS files differ only in metal and vias
# ============================================================================

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_layer_diff.py REFERENCE.gds REVISED.gds LAYERS.lyp")
reference_path, revised_path, properties_path = sys.argv[1:]

# ----------------------------------------------------------------------------
# Metal and via layers, by their names in the layer properties
# ----------------------------------------------------------------------------

# Names read like "19   / 0     M1 drawing". V0 joins the cells' local
# interconnect to M1 and stays with the base layers, which a metal-only
# change never touches.
routing = set()
for properties in ElementTree.parse(properties_path).getroot().iter("properties"):
    words = (properties.findtext("name") or "").replace("/", " ").split()
    if len(words) > 2 and re.fullmatch(r"M\d+|V[1-9]\d*", words[2]):
        routing.add(int(words[0]))
if not routing:
    sys.exit(f"gds_layer_diff: no metal or via layer named in {properties_path}")
print("gds_layer_diff: metal and via layers " + " ".join(str(number) for number in sorted(routing)))

# ----------------------------------------------------------------------------
# Base of a layout: every shape off the metal and via layers
# ----------------------------------------------------------------------------


def shape_text(shape):
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    return "polygon " + str(shape.polygon)


def base_of(path):
    layout = db.Layout()
    layout.read(path)
    base_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in routing]
    names = {index: str(layout.get_info(index)) for index in base_layers}

    # A cell counts if it or a cell below it draws on a base layer. Empty
    # cells count too: the SRAMs come without layout, and their places must
    # hold all the same.
    counts = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if cell.is_empty() or any(not cell.shapes(layer).is_empty() for layer in base_layers) or any(
            child in counts for child in cell.each_child_cell()
        ):
            counts.add(index)

    cells = {}
    for index in counts:
        cell = layout.cell(index)
        shapes = collections.Counter()
        for layer in base_layers:
            for shape in cell.shapes(layer).each():
                shapes[(names[layer], shape_text(shape))] += 1
        instances = collections.Counter()
        for instance in cell.each_inst():
            if instance.cell_index in counts:
                array = instance.cell_inst
                key = (instance.cell.name, str(array.trans))
                if array.is_regular_array():
                    key += (str(array.a), str(array.b), array.na, array.nb)
                instances[key] += 1
        cells[cell.name] = (shapes, instances)

    # Shapes and vias of the top cell on metal and via layers, for the note
    # of what did change
    top = layout.top_cell()
    routed = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in routing:
            for shape in top.shapes(index).each():
                routed[(str(layout.get_info(index)), shape_text(shape))] += 1
    for instance in top.each_inst():
        if instance.cell_index not in counts:
            routed[(instance.cell.name, str(instance.cell_inst.trans))] += 1
    return top.name, cells, routed


reference_top, reference, reference_routed = base_of(reference_path)
revised_top, revised, revised_routed = base_of(revised_path)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

faults = []
if reference_top != revised_top:
    faults.append(f"top cell {reference_top} became {revised_top}")

for name in sorted(set(reference) | set(revised)):
    if name not in revised:
        faults.append(f"cell {name} with base layers is missing")
        continue
    if name not in reference:
        faults.append(f"cell {name} with base layers is new")
        continue
    reference_shapes, reference_instances = reference[name]
    revised_shapes, revised_instances = revised[name]
    for (layer, text), count in (reference_shapes - revised_shapes).items():
        faults.append(f"{name}: {layer} lost {text}" + (f" ({count} times)" if count > 1 else ""))
    for (layer, text), count in (revised_shapes - reference_shapes).items():
        faults.append(f"{name}: {layer} gained {text}" + (f" ({count} times)" if count > 1 else ""))
    for key in (reference_instances - revised_instances):
        faults.append(f"{name}: {key[0]} at {key[1]} is gone or moved")
    for key in (revised_instances - reference_instances):
        faults.append(f"{name}: {key[0]} at {key[1]} is new or moved")

instances = sum(sum(revised[name][1].values()) for name in revised)
print(f"gds_layer_diff: {len(revised)} cells with base layers, {instances} placements of them")
removed = sum((reference_routed - revised_routed).values())
added = sum((revised_routed - reference_routed).values())
print(f"gds_layer_diff: metal and vias of the top cell, {removed} shapes or vias removed and {added} added")
for fault in faults[:20]:
    print("FAIL " + fault)
if len(faults) > 20:
    print(f"FAIL and {len(faults) - 20} more")
print("gds_layer_diff: " + ("FAIL" if faults else "PASS, only metal and via layers differ"))
sys.exit(1 if faults else 0)
