# Layout pictures
#   picture.py DEF PNG                 placed cells with the LEF views
#   picture.py GDS PNG                 signal layers M2 to M7 of a GDS
#   picture.py --plan DEF PNG          macros by instance name, standard cells and pins
#   picture.py --clock DEF NETS PNG    clock routing by class (flow/clock_nets.tcl) over the plan
#   picture.py --eco DEF CELLS NETS PNG   an ECO's new cells and routed nets over the plan
#   picture.py --spares DEF SPARES PNG [NETS]   spares by kind and state (flow/spare_report.tcl) and routed nets
#   picture.py --units DEF PNG         standard cells by unit, from the instance names, over the plan
#   picture.py --insertion DEF LIST PNG   clock pins by insertion delay (flow/clock_insertion.tcl), over the plan
import os
import re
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


def draw_floor(source, def_file, cell, layers):
    top = source.top_cell()
    cells = db.Region()
    macros = []
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            macros.append(instance.bbox())
        elif not instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.insert(instance.bbox())
    cell.shapes(layers["cells"]).insert(cells.merged())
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
    return macros


def floor_picture(source, def_file, name, extra_layers):
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(name)
    names = ["die", "cells", "macros", "names"] + extra_layers
    layers = {layer: picture.layer(number, 0) for number, layer in enumerate(names, 1)}
    draw_floor(source, def_file, cell, layers)
    return picture, cell, layers


def show(picture, layers, colours, frames=None):
    view = new_view()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = (frames or {}).get(name, colours[name])
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    return view


def plan(def_file, image_file):
    source = read_def(def_file)
    names, pins = def_places(def_file)
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("plan")
    layers = {name: picture.layer(number, 0) for number, name in
              enumerate(["die", "cells", "macros", "names", "pins"], 1)}
    macros = draw_floor(source, def_file, cell, layers)
    if len(macros) != len(names):
        raise SystemExit(f"{len(macros)} macros in the layout, {len(names)} in the DEF")
    mark = int(0.75 / source.dbu)
    for x, y in pins:
        cell.shapes(layers["pins"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    colours = {"die": 0x404040, "cells": 0xa8c8e8, "macros": 0xd0a060, "names": 0x202020, "pins": 0xd02020}
    view = show(picture, layers, colours)
    view.zoom_fit()
    view.save_image(image_file, 800, 630)


# Clock view
# The clock wires of each class are widened so that they show at about
# 0.17 um per pixel, the upper tree most. Signal wires and vias are left out.
CLOCK_CLASSES = {
    "upper": ("upper tree", 0xd42020, 0.4),
    "gated": ("gated trees", 0x1c5fd8, 0.3),
    "leaf": ("leaves", 0x10a040, 0.12),
}


def read_clock_nets(nets_file):
    classes = {}
    with open(nets_file) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) != 2 or words[0] not in CLOCK_CLASSES:
                raise SystemExit(f"{nets_file}: line not read: {line.strip()}")
            # the DEF reader drops the escapes from net names
            classes[words[1].replace("\\", "")] = words[0]
    for name in CLOCK_CLASSES:
        if name not in classes.values():
            raise SystemExit(f"{nets_file} lists no {name} net")
    return classes


def clock(def_file, nets_file, image_file):
    classes = read_clock_nets(nets_file)
    source = read_def(def_file)
    top = source.top_cell()
    picture, cell, layers = floor_picture(source, def_file, "clock", ["leaf", "gated", "upper"])

    # Clock wires by class
    # The DEF reader puts each wire's net name in property 1.
    wires = {name: db.Region() for name in CLOCK_CLASSES}
    drawn = set()
    for layer in source.layer_indexes():
        for shape in top.shapes(layer).each():
            net = shape.property(1) if shape.prop_id else None
            if net in classes:
                wires[classes[net]].insert(shape.polygon)
                drawn.add(net)
    missing = sorted(set(classes) - drawn)
    if missing:
        raise SystemExit(f"{len(missing)} clock nets have no wires in {def_file}, first {missing[0]}")
    for name, (_, _, half_width) in CLOCK_CLASSES.items():
        grow = int(half_width / source.dbu)
        cell.shapes(layers[name]).insert(wires[name].merged().sized(grow))

    # Legend
    die = top.bbox()
    generator = db.TextGenerator.default_generator()
    height = int(3.5 / source.dbu)
    x = die.left
    y = die.bottom - 2 * height
    for name, (label, _, _) in CLOCK_CLASSES.items():
        count = list(classes.values()).count(name)
        cell.shapes(layers[name]).insert(db.Box(x, y, x + 2 * height, y + height))
        text = generator.text(f"{label} ({count} nets)", source.dbu, 3.5)
        text.move(x + 3 * height - text.bbox().left, y - text.bbox().bottom)
        cell.shapes(layers["names"]).insert(text)
        x = text.bbox().right + 3 * height

    colours = {"die": 0x404040, "cells": 0xeef1f4, "macros": 0xf6ecd8, "names": 0x505050,
               "leaf": CLOCK_CLASSES["leaf"][1], "gated": CLOCK_CLASSES["gated"][1],
               "upper": CLOCK_CLASSES["upper"][1]}
    view = show(picture, layers, colours, {"macros": 0xb08850})
    frame = cell.dbbox().enlarged(2.0, 2.0)
    width = 1200
    view.save_image_with_options(image_file, width, round(width * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


# ECO view
# The ECO's nets are drawn widened in red over the plan, and each new cell as
# a mark of 1.5 um at its origin, since the cells are too small to show.
def read_names(list_file):
    with open(list_file) as stream:
        # the DEF reader drops the escapes from names
        return {line.strip().replace("\\", "") for line in stream if line.strip()}


def def_origins(def_file, names):
    origins = {}
    section = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
                name = words[1].replace("\\", "")
                if name in names:
                    at = words.index("(")
                    origins[name] = (int(words[at + 1]), int(words[at + 2]))
    return origins


def eco(def_file, cells_file, nets_file, image_file):
    cells = read_names(cells_file)
    nets = read_names(nets_file)
    source = read_def(def_file)
    top = source.top_cell()
    picture, cell, layers = floor_picture(source, def_file, "eco", ["wires", "new"])

    wires = db.Region()
    drawn = set()
    for layer in source.layer_indexes():
        for shape in top.shapes(layer).each():
            net = shape.property(1) if shape.prop_id else None
            if net in nets:
                wires.insert(shape.polygon)
                drawn.add(net)
    missing = sorted(nets - drawn)
    if missing:
        raise SystemExit(f"{len(missing)} ECO nets have no wires in {def_file}, first {missing[0]}")
    cell.shapes(layers["wires"]).insert(wires.merged().sized(int(0.2 / source.dbu)))

    origins = def_origins(def_file, cells)
    missing = sorted(cells - set(origins))
    if missing:
        raise SystemExit(f"{len(missing)} ECO cells are not in {def_file}, first {missing[0]}")
    mark = int(0.75 / source.dbu)
    for x, y in origins.values():
        cell.shapes(layers["new"]).insert(db.Box(x - mark, y - mark, x + 2 * mark, y + 2 * mark))

    colours = {"die": 0x404040, "cells": 0xeef1f4, "macros": 0xf6ecd8, "names": 0x505050,
               "wires": 0xd42020, "new": 0x202080}
    view = show(picture, layers, colours, {"macros": 0xb08850})
    frame = cell.dbbox().enlarged(2.0, 2.0)
    width = 1200
    view.save_image_with_options(image_file, width, round(width * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


# Spares view
# Each spare is drawn as its cell grown by 0.4 um, coloured by kind, and red
# once taken. A cluster's name stands above its cells. Routed nets, such as a
# metal ECO's, can be drawn over them.
SPARE_GROUPS = [
    ("flops", "flops", 0x1c5fd8, r"(reg_)?clk"),
    ("ties", "tie cells", 0x707070, r"tie(lo|hi)"),
    ("buffers", "inverters and buffers", 0x10a040, r"(inv|buf)x"),
    ("simple", "NAND, NOR, AND, OR", 0xe09020, r"(nand|nor|and|or)\d"),
    ("parity", "XOR, XNOR", 0x9040c0, r"xn?or2"),
    ("complex", "AO, AOI, OAI", 0x20a0b0, r"(ao|oa)i?\d"),
]


def read_spares(spares_file):
    spares = {}
    with open(spares_file) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if len(words) != 4 or words[3] not in ("free", "taken"):
                raise SystemExit(f"{spares_file}: line not read: {line.strip()}")
            name, cluster, kind, state = words
            group = next((g[0] for g in SPARE_GROUPS if re.match(g[3], kind)), None)
            if group is None:
                raise SystemExit(f"{spares_file}: kind {kind} of {name} has no colour")
            # the DEF reader drops the escapes from names
            spares[name.replace("\\", "")] = (cluster, group, state)
    if not spares:
        raise SystemExit(f"{spares_file} lists no spare cell")
    return spares


def spares(def_file, spares_file, image_file, nets_file=None):
    listed = read_spares(spares_file)
    nets = read_names(nets_file) if nets_file else set()
    if nets_file and not nets:
        raise SystemExit(f"{nets_file} lists no net")
    source = read_def(def_file)
    top = source.top_cell()
    groups = [group[0] for group in SPARE_GROUPS]
    picture, cell, layers = floor_picture(source, def_file, "spares", groups + ["taken", "wires", "labels"])

    # Spare cells by the instance name that the DEF reader keeps in property 1
    grow = int(0.4 / source.dbu)
    boxes = {}
    for instance in top.each_inst():
        name = instance.property(1) if instance.prop_id else None
        if name in listed:
            boxes[name] = instance.bbox()
    missing = sorted(set(listed) - set(boxes))
    if missing:
        raise SystemExit(f"{len(missing)} listed spares are not in {def_file}, first {missing[0]}")
    counts = {name: 0 for name in groups + ["taken"]}
    clusters = {}
    for name, box in boxes.items():
        cluster, group, state = listed[name]
        layer = "taken" if state == "taken" else group
        cell.shapes(layers[layer]).insert(box.enlarged(grow, grow))
        counts[layer] += 1
        clusters[cluster] = clusters.get(cluster, db.Box()) + box

    generator = db.TextGenerator.default_generator()
    for cluster, box in clusters.items():
        text = generator.text(cluster, source.dbu, 3.0)
        text.move(box.center().x - text.bbox().center().x, box.top + int(1.0 / source.dbu) - text.bbox().bottom)
        cell.shapes(layers["labels"]).insert(text)

    if nets:
        wires = db.Region()
        drawn = set()
        for layer in source.layer_indexes():
            for shape in top.shapes(layer).each():
                net = shape.property(1) if shape.prop_id else None
                if net in nets:
                    wires.insert(shape.polygon)
                    drawn.add(net)
        missing = sorted(nets - drawn)
        if missing:
            raise SystemExit(f"{len(missing)} nets have no wires in {def_file}, first {missing[0]}")
        cell.shapes(layers["wires"]).insert(wires.merged().sized(int(0.2 / source.dbu)))

    # Legend
    die = top.bbox()
    height = int(3.5 / source.dbu)
    x = die.left
    y = die.bottom - 2 * height
    entries = [(group[0], group[1]) for group in SPARE_GROUPS] + [("taken", "taken")]
    if nets:
        entries.append(("wires", "routed nets"))
    for layer, label in entries:
        count = f"{len(nets)} nets" if layer == "wires" else counts[layer]
        text = generator.text(f"{label} ({count})", source.dbu, 3.5)
        # entries wrap at the die's width
        if x > die.left and x + 3 * height + text.bbox().width() > die.right:
            x = die.left
            y -= 2 * height
        cell.shapes(layers[layer]).insert(db.Box(x, y, x + 2 * height, y + height))
        text.move(x + 3 * height - text.bbox().left, y - text.bbox().bottom)
        cell.shapes(layers["names"]).insert(text)
        x = text.bbox().right + 3 * height

    colours = {"die": 0x404040, "cells": 0xeef1f4, "macros": 0xf6ecd8, "names": 0x505050,
               "wires": 0xff60c0, "taken": 0xd42020, "labels": 0x202020}
    colours.update({group[0]: group[2] for group in SPARE_GROUPS})
    view = show(picture, layers, colours, {"macros": 0xb08850})
    frame = cell.dbbox().enlarged(2.0, 2.0)
    width = 1200
    view.save_image_with_options(image_file, width, round(width * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


# Unit view
# Each standard cell is a mark at its origin in the colour of the unit that
# its instance name starts with. The array's accumulator banks are shown
# apart from the rest of the array. Clock tree, repair and tap cells carry no
# unit and are left out.
UNITS = [
    ("accumulators", re.compile(r"^u_array/(g_bank|accumulator)"), 0xe07000),
    ("array", re.compile(r"^u_array/"), 0x1c5fd8),
    ("sequencer", re.compile(r"^u_sequencer/"), 0x00a0a0),
    ("requantizers", re.compile(r"^g_requant"), 0x10a040),
    ("output buffer", re.compile(r"^u_outbuf/"), 0x70d070),
    ("register file", re.compile(r"^u_(regs|control|clkgen)/"), 0x202020),
    ("loader", re.compile(r"^u_loader/"), 0xa0a000),
    ("lanes, walker, issue", re.compile(r"^u_(lane|walker|issue)"), 0xa02060),
]


def def_components(def_file):
    found = []
    section = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and section:
                break
            elif section and words[0] == "-" and "(" in words:
                at = words.index("(")
                found.append((words[1].replace("\\", ""), int(words[at + 1]), int(words[at + 2])))
    return found


def units(def_file, image_file):
    source = read_def(def_file)
    die = source.top_cell().bbox()
    picture, cell, layers = floor_picture(source, def_file, "units", [name for name, _, _ in UNITS])
    mark = int(0.6 / source.dbu)
    counts = {name: 0 for name, _, _ in UNITS}
    for name, x, y in def_components(def_file):
        for unit, pattern, _ in UNITS:
            if pattern.match(name):
                cell.shapes(layers[unit]).insert(db.Box(x, y, x + mark, y + mark))
                counts[unit] += 1
                break

    # Key
    unit = 1 / source.dbu
    height = 3.2
    x = die.right + int(6 * unit)
    y = die.top
    generator = db.TextGenerator.default_generator()
    box_width = int(2 * height * unit)
    for name, _, _ in [("standard cells by unit", None, None)] + UNITS:
        text = generator.text(name if name not in counts else f"{name} ({counts[name]})", source.dbu,
                              4.5 if name not in counts else height)
        left = x if name not in counts else x + box_width + int(height * unit)
        text.move(left - text.bbox().left, y - text.bbox().top)
        cell.shapes(layers["names"]).insert(text)
        if name in counts:
            cell.shapes(layers[name]).insert(db.Box(x, y - int(height * unit), x + box_width, y))
        y -= int(1.6 * height * unit) if name in counts else int(2.4 * height * unit)

    colours = {"die": 0x404040, "cells": 0xeef3f8, "macros": 0xd0a060, "names": 0x202020}
    colours.update({name: colour for name, _, colour in UNITS})
    view = show(picture, layers, colours)
    frame = cell.dbbox().enlarged(2.0, 2.0)
    width = 1100
    view.save_image_with_options(image_file, width, round(width * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


# Insertion view
# Each register clock pin is a mark of 1 um in the colour of its insertion
# delay at SS, and each SRAM clock pin a larger mark in a black frame. A
# clock gate's mean and max stand in a box at the centre of its registers.
# Gates whose centres lie together, as the accumulator gates' do, share one
# box. The bins are the clk figures of the plan's clock targets: the tree's
# budget of 330 ps and the limit of 350 ps.
INSERTION_BINS = [
    (240, "< 240 ps", 0x2c3e9e),
    (260, "240 - 260 ps", 0x2f7fc1),
    (280, "260 - 280 ps", 0x25a6a0),
    (300, "280 - 300 ps", 0x5cb85c),
    (310, "300 - 310 ps", 0xb5cf3a),
    (320, "310 - 320 ps", 0xf2c12e),
    (330, "320 - 330 ps", 0xf28e2b),
    (350, "330 - 350 ps, over the clk budget", 0xe02020),
    (float("inf"), ">= 350 ps, over the clk limit", 0x800040),
]
LABEL_SINKS = 64


def read_insertion(list_file):
    pins = []
    title = None
    with open(list_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                # The database is named by its folder and file alone, so that
                # no machine's path goes into a committed picture.
                if title is None:
                    path, _, rest = line[1:].strip().partition(", ")
                    title = ", ".join([os.path.join(*path.split("/")[-2:])] + ([rest] if rest else []))
                continue
            if len(words) != 6 or words[5] not in ("register", "sram"):
                raise SystemExit(f"{list_file}: line not read: {line.strip()}")
            try:
                x, y, delay = float(words[0]), float(words[1]), float(words[4])
            except ValueError:
                raise SystemExit(f"{list_file}: line not read: {line.strip()}")
            pins.append((x, y, words[2], words[3], delay, words[5]))
    if not any(pin[5] == "register" for pin in pins):
        raise SystemExit(f"{list_file} lists no register clock pin")
    return title, pins


def short_gate(clock, gate):
    if gate == "free":
        return f"free {clock}"
    found = re.match(r"u_array/g_bank\[(\d+)\]\.g_step\[(\d+)\]\.u_gate/u_icg$", gate)
    if found:
        return "acc {}.{}".format(*found.groups())
    found = re.match(r"g_requant\[(\d+)\]\.u_requant/g_gate\[(\d+)\]\.u_gate/u_icg$", gate)
    if found:
        return "rq{}.{}".format(*found.groups())
    found = re.match(r"u_issue/list\[(\d+)\]\.u_gate/u_icg$", gate)
    if found:
        return "hit list {}".format(*found.groups())
    parts = [part for part in gate.split("/") if part not in ("u_icg", "u_gate")]
    return " ".join(re.sub(r"_gate$", "", re.sub(r"^u_", "", part)) for part in parts)


def text_block(generator, lines, dbu, height):
    block = db.Region()
    step = int(1.4 * height / dbu)
    for row, line in enumerate(lines):
        text = generator.text(line, dbu, height)
        text.move(-text.bbox().left, -row * step - text.bbox().top)
        block += text
    return block


def insertion(def_file, list_file, image_file):
    title, pins = read_insertion(list_file)
    source = read_def(def_file)
    die = source.top_cell().bbox()
    bins = [f"bin{number}" for number in range(len(INSERTION_BINS))]
    picture, cell, layers = floor_picture(source, def_file, "insertion",
                                          bins + ["sram", "leaders", "boxes", "labels"])
    unit = 1 / source.dbu
    for x, y, *_ in pins:
        if not die.contains(db.Point(round(x * unit), round(y * unit))):
            raise SystemExit(f"{list_file}: clock pin at {x} {y} um lies outside the die")

    # Clock pins by bin, SRAMs last so that they stay on top
    counts = [0] * len(INSERTION_BINS)
    for x, y, _, _, delay, kind in sorted(pins, key=lambda pin: pin[5] == "sram"):
        number = next(n for n, (upper, _, _) in enumerate(INSERTION_BINS) if delay < upper)
        counts[number] += 1
        half = (0.5 if kind == "register" else 2.0) * unit
        mark = db.Box(round(x * unit - half), round(y * unit - half), round(x * unit + half), round(y * unit + half))
        cell.shapes(layers[bins[number]]).insert(mark)
        if kind == "sram":
            cell.shapes(layers["sram"]).insert(db.Region(mark.enlarged(int(0.6 * unit))) - db.Region(mark))

    # Groups by clock and gate
    groups = {}
    for x, y, clock, gate, delay, kind in pins:
        if kind == "register":
            groups.setdefault((clock, gate), []).append((x, y, delay))
    figures = {}
    for key, members in groups.items():
        delays = [member[2] for member in members]
        centre = (sum(m[0] for m in members) / len(members), sum(m[1] for m in members) / len(members))
        figures[key] = (len(members), sum(delays) / len(delays), max(delays), centre)

    # Gate labels
    # Gates whose centres lie within 4 um of each other share a box, the
    # largest groups being placed first. A box goes where it hides the fewest
    # clock pins, each um away from the centre counting as one pin, coming
    # within 6 um of a centre still to be labelled as 200 and each crossing of
    # a leader with another leader or box as 1000. It never covers a macro's
    # name, an SRAM pin, another box or another group's centre. Its leader runs
    # back to its own centre.
    anchors = []
    for key in sorted(figures, key=lambda key: (-figures[key][0], key)):
        sinks, _, _, centre = figures[key]
        if key[1] == "free" or sinks < LABEL_SINKS:
            continue
        anchor = next((a for a in anchors if abs(a[0][0] - centre[0]) < 4 and abs(a[0][1] - centre[1]) < 4), None)
        if anchor:
            anchor[1].append(key)
        else:
            anchors.append((centre, [key]))
    anchors.sort(key=lambda anchor: -sum(figures[key][0] for key in anchor[1]))

    # Clock pins per square um, summed from the lower left corner
    columns, rows = die.width() // int(unit) + 2, die.height() // int(unit) + 2
    density = [[0] * columns for _ in range(rows)]
    for x, y, *_ in pins:
        density[int(y) + 1][int(x) + 1] += 1
    for j in range(1, rows):
        for i in range(1, columns):
            density[j][i] += density[j - 1][i] + density[j][i - 1] - density[j - 1][i - 1]

    def hidden(box):
        left, bottom = max(0, int(box.left / unit)), max(0, int(box.bottom / unit))
        right, top = min(columns - 1, int(box.right / unit) + 1), min(rows - 1, int(box.top / unit) + 1)
        return density[top][right] - density[bottom][right] - density[top][left] + density[bottom][left]

    margin = int(0.8 * unit)
    placed = [polygon.bbox() for polygon in db.Region(cell.shapes(layers["names"])).sized(int(unit)).merged().each()]
    placed += [polygon.bbox() for polygon in db.Region(cell.shapes(layers["sram"])).each()]
    leaders = []
    generator = db.TextGenerator.default_generator()
    step = int(2.0 * unit)
    offsets = [(dx * step, dy * step) for dx in range(-25, 26) for dy in range(-25, 26)]
    dot = int(0.8 * unit)
    dots = [db.Box(round(c[0] * unit) - 2 * dot, round(c[1] * unit) - 2 * dot,
                   round(c[0] * unit) + 2 * dot, round(c[1] * unit) + 2 * dot) for c, _ in anchors]
    for number, (centre, keys) in enumerate(anchors):
        others = dots[:number] + dots[number + 1:]
        waiting = [other.enlarged(int(6 * unit), int(6 * unit)) for other in dots[number + 1:]]
        keys = sorted(keys, key=lambda key: short_gate(*key))
        width = max(len(short_gate(*key)) for key in keys)
        lines = [f"{short_gate(*key):<{width}} {figures[key][1]:5.1f} / {figures[key][2]:5.1f}" for key in keys]
        block = text_block(generator, lines, source.dbu, 4.0)
        size = block.bbox().enlarged(margin, margin)
        x, y = round(centre[0] * unit), round(centre[1] * unit)
        best = None
        for dx, dy in offsets:
            box = size.moved(x + dx - size.center().x, y + dy - size.center().y)
            if not box.inside(die) or any(box.overlaps(other) for other in placed + others):
                continue
            cost = hidden(box) + (dx * dx + dy * dy) ** 0.5 / unit
            cost += 200 * sum(1 for other in waiting if box.overlaps(other))
            if best is not None and cost >= best[0]:
                continue
            leader = db.Edge(db.Point(x, y), db.Point(min(max(x, box.left), box.right), min(max(y, box.bottom), box.top)))
            crossings = sum(1 for other in leaders if other.clipped(box) is not None)
            if not leader.is_degenerate():
                crossings += sum(1 for other in leaders if leader.intersects(other))
                crossings += sum(1 for other in placed if leader.clipped(other) is not None)
            cost += 1000 * crossings
            if best is None or cost < best[0]:
                best = (cost, box, leader)
        if best is None:
            raise SystemExit(f"no room for the label of {short_gate(*keys[0])}")
        _, box, leader = best
        placed.append(box.enlarged(margin, margin))
        cell.shapes(layers["boxes"]).insert(box)
        cell.shapes(layers["labels"]).insert(block.moved(box.left + margin, box.top - margin))
        cell.shapes(layers["leaders"]).insert(db.Box(x - dot, y - dot, x + dot, y + dot))
        if not leader.is_degenerate():
            cell.shapes(layers["leaders"]).insert(db.Path([leader.p1, leader.p2], int(0.3 * unit)))
            leaders.append(leader)

    # Legend
    height = 3.2
    x = die.right + int(6 * unit)
    y = die.top
    gap = int(0.8 * height * unit)

    def legend_text(line, left, size=height):
        nonlocal y
        text = generator.text(line, source.dbu, size)
        text.move(left - text.bbox().left, y - text.bbox().top)
        cell.shapes(layers["names"]).insert(text)
        y -= int(1.6 * size * unit)

    legend_text("clock insertion at SS", x, 4.5)
    for part in (title or "").split(", "):
        legend_text(part, x, 2.8)
    y -= gap
    box_width = int(2 * height * unit)
    for number, (_, label, _) in enumerate(INSERTION_BINS):
        cell.shapes(layers[bins[number]]).insert(db.Box(x, y - int(height * unit), x + box_width, y))
        legend_text(f"{label} ({counts[number]})", x + box_width + int(height * unit))
    y -= gap
    for kind, half, label in (("register", 0.5, "register clock pin"), ("sram", 2.0, "SRAM clock pin")):
        middle = (x + box_width // 2, y - int(height * unit / 2))
        mark = db.Box(middle[0] - int(half * unit), middle[1] - int(half * unit),
                      middle[0] + int(half * unit), middle[1] + int(half * unit))
        cell.shapes(layers[bins[1]]).insert(mark)
        if kind == "sram":
            cell.shapes(layers["sram"]).insert(db.Region(mark.enlarged(int(0.6 * unit))) - db.Region(mark))
        legend_text(f"{label} ({sum(1 for pin in pins if pin[5] == kind)})", x + box_width + int(height * unit))
    y -= gap
    legend_text("clk: budget 330 ps, limit 350 ps", x)
    legend_text("reg_clk (regs): budget 400, limit 420", x)
    for clock in ("clk", "reg_clk"):
        delays = [pin[4] for pin in pins if pin[2] == clock and pin[5] == "register"]
        if delays:
            legend_text(f"latest {clock} register {max(delays):.1f} ps", x)
    y -= gap
    legend_text("box: clock gate, mean / max ps", x)
    legend_text("acc B.S: accumulator bank B, step S", x)
    legend_text("rqG.N: requantizer G, gate N", x)
    legend_text(f"no box for gates under {LABEL_SINKS} registers", x)
    for key in sorted(key for key in figures if key[1] == "free"):
        sinks, mean, worst, _ = figures[key]
        legend_text(f"{short_gate(*key)} ({sinks}): {mean:.1f} / {worst:.1f}", x)
    legend_text("free: no clock gate above", x)

    colours = {"die": 0x404040, "cells": 0xeef1f4, "macros": 0xf6ecd8, "names": 0x202020,
               "sram": 0x000000, "leaders": 0x202020, "boxes": 0xffffff, "labels": 0x101010}
    colours.update({name: colour for name, (_, _, colour) in zip(bins, INSERTION_BINS)})
    view = show(picture, layers, colours, {"macros": 0xb08850, "boxes": 0x606060})
    frame = cell.dbbox().enlarged(2.0, 2.0)
    width = 1400
    view.save_image_with_options(image_file, width, round(width * frame.height() / frame.width()),
                                 0, 1, 0, frame, False)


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
elif sys.argv[1] == "--clock":
    clock(sys.argv[2], sys.argv[3], sys.argv[4])
elif sys.argv[1] == "--eco":
    eco(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
elif sys.argv[1] == "--spares":
    spares(*sys.argv[2:6])
elif sys.argv[1] == "--units":
    units(sys.argv[2], sys.argv[3])
elif sys.argv[1] == "--insertion":
    insertion(sys.argv[2], sys.argv[3], sys.argv[4])
else:
    layers(sys.argv[1], sys.argv[2])
