# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
macros = ["fakeram7_256x34", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram_32x46"]
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{macro}.lef" for macro in macros]

# ----------------------------------------------------------------------------
# Sizes and places
# ----------------------------------------------------------------------------

sizes = {}
for name in lefs[1:]:
    text = open(os.path.join(platform, name)).read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[macro] = (float(width), float(height))

# Components one to a line, as the router writes them
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
components = []
with open(os.environ["PICTURE_DEF"]) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("END COMPONENTS"):
            break
        match = placed.match(line)
        if match:
            components.append(match.groups())

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("pqi_engine")

# ----------------------------------------------------------------------------
# Drawn layers: cells, spares, macros and their names
# ----------------------------------------------------------------------------

die_layer = layout.layer(99, 0, "die")
cells_layer = layout.layer(100, 0, "cells")
spares_layer = layout.layer(101, 0, "spares")
macros_layer = layout.layer(102, 0, "macros")
names_layer = layout.layer(103, 0, "names")


def macro_label(name):
    """Short name of an SRAM by its role."""
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    for pattern, label in (("u_key", "key"), ("u_body", "body"), ("u_iq_ctx", "IQ ctx"),
                           ("u_oq_ctx", "OQ ctx"), ("u_low", "IU"), ("u_high", "IU"),
                           ("u_stage_", "stage"), ("u_table", "TMF")):
        if pattern in name:
            return f"{label} {bank.group(1)}" if bank else label
    return ""


top.shapes(die_layer).insert(pya.Box(*die[:4]))
for name, master, x, y, orient in components:
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master in macros:
        top.shapes(macros_layer).insert(box)
        label = pya.Text(macro_label(name), box.center().x, box.center().y)
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
        top.shapes(names_layer).insert(label)
    elif name.startswith("spare_"):
        top.shapes(spares_layer).insert(box)
    else:
        top.shapes(cells_layer).insert(box)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "6")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.max_hier()


def show(layer_index, fill, frame, dither):
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# Cells in light blue, spares in orange, SRAMs in grey with their roles
show(die_layer, 0xffffff, 0x000000, 1)
show(cells_layer, 0x9ab8dc, 0x9ab8dc, 0)
show(spares_layer, 0xe07b00, 0xe07b00, 0)
show(macros_layer, 0xcfcfcf, 0x303030, 0)
show(names_layer, 0x000000, 0x000000, 0)

view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = round(width * (die[3] - die[1]) / (die[2] - die[0])) + 16
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("picture:", os.environ["PICTURE_PNG"], width, "x", height)
