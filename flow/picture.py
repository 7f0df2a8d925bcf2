# Layout pictures
#   picture.py DEF PNG          placed cells with the LEF views
#   picture.py GDS PNG          signal layers M2 to M7 of a GDS
#   picture.py --plan DEF PNG   macros by instance name, standard cells and pins
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def read_def(def_file):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for name in sorted(os.listdir(os.path.join(platform, "lef"))):
        if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef":
            lef_files.append(os.path.join(platform, "lef", name))
    lefdef.lef_files = lef_files
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    return view


# Plan view
# Each macro is drawn with its instance name, the standard cells as one shaded
# area, and the signal pins as marks of 1.5 um so that they show at this scale.
def def_places(def_file):
    macros, pins = [], []
    section, name = None, None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                macros.append(words[1].split("/")[0])
            elif section == "PINS" and words[0] == "-":
                name = words[1] if "SPECIAL" not in words else None
            elif section == "PINS" and name and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                pins.append((int(words[at + 2]), int(words[at + 3])))
    return macros, pins


def def_macro_origins(def_file):
    origins = {}
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 6 and words[0] == "-" and words[2].startswith("fakeram") and "(" in words:
                at = words.index("(")
                # one micron inside the origin, to stay clear of the box edges
                origins[words[1].split("/")[0]] = (int(words[at + 1]) + 1000, int(words[at + 2]) + 1000)
    return origins


def plan(def_file, image_file):
    source = read_def(def_file)
    top = source.top_cell()
    names, pins = def_places(def_file)
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("plan")
    layers = {name: picture.layer(number, 0) for number, name in
              enumerate(["die", "cells", "macros", "names", "pins"], 1)}

    cells = db.Region()
    macros = []
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            macros.append(instance.bbox())
        elif not instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.insert(instance.bbox())
    cell.shapes(layers["cells"]).insert(cells.merged())
    if len(macros) != len(names):
        raise SystemExit(f"{len(macros)} macros in the layout, {len(names)} in the DEF")
    generator = db.TextGenerator.default_generator()
    for box in macros:
        cell.shapes(layers["macros"]).insert(box)
    # Instances come in the DEF's order in both lists only by chance, so each
    # name goes to the macro whose origin the DEF gives.
    for label, origin in def_macro_origins(def_file).items():
        box = next(b for b in macros if b.contains(db.Point(*origin)))
        # narrow macros take their name upright
        upright = box.height() > 2 * box.width()
        across = box.height() if upright else box.width()
        text = generator.text(label, source.dbu, min(6.0, 0.8 * across * source.dbu / len(label)))
        if upright:
            text.transform(db.Trans(db.Trans.R90))
        text.move(box.center().x - text.bbox().center().x, box.center().y - text.bbox().center().y)
        cell.shapes(layers["names"]).insert(text)
    die = top.bbox()
    cell.shapes(layers["die"]).insert(db.Region(die) - db.Region(die.enlarged(-200, -200)))
    mark = int(0.75 / source.dbu)
    for x, y in pins:
        cell.shapes(layers["pins"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    view = new_view()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"die": 0x404040, "cells": 0xa8c8e8, "macros": 0xd0a060, "names": 0x202020, "pins": 0xd02020}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 800, 630)


def layers(file_name, image_file):
    view = new_view()
    if file_name.endswith(".gds"):
        view.load_layout(file_name, True)
        view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
        # Only the signal layers M2 to M7 and the die outline are drawn, because
        # the cells' own layers and the supply straps hide the routing.
        shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "100/0", "235/0"}
        layer = view.begin_layers()
        while not layer.at_end():
            node = layer.current()
            node.visible = node.source.split("@")[0] in shown
            layer.next()
    else:
        index = view.create_layout(True)
        view.cellview(index).layout().assign(read_def(file_name))
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 640, 500)


if sys.argv[1] == "--plan":
    plan(sys.argv[2], sys.argv[3])
else:
    layers(sys.argv[1], sys.argv[2])
