#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG in KLayout.

Usage: layout_png.py [--clock] DATABASE.odb IMAGE.png [WIDTH]
       layout_png.py DESIGN.def IMAGE.png [WIDTH]

Run with a Python that has the klayout module ($PYTHON_EXE). A database is
written to a temporary DEF by OpenROAD first. With --clock only the memories,
the clock cells and the wires of the core clock's nets are drawn, coloured
by level: root, trunk and halves; branch, upper and section buffers; middle
and memory buffers; leaf drivers. Release 1.2's spines and taps draw as the
top level, its tree builder's buffers as branch and its delay buffers as
middle.
"""

import os
import subprocess
import sys
import tempfile

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
VT_TAGS = ["L", "R", "SL"]
MEMORIES = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32", "fakeram7_128x64"]

# drawing layers of the picture: (layer, fill, frame, dither pattern)
STYLE = {
    "die": (1000, 0x000000, 0x808080, 1),
    "cells": (1001, 0x5a6b7d, 0x5a6b7d, 0),
    "macros": (1002, 0x3c5a8c, 0x9db4dc, 0),
    "clock": (1003, 0xffb000, 0xffb000, 0),
    "gates": (1004, 0xff3030, 0xff3030, 0),
    "M2": (1012, 0x3a6e9e, 0x3a6e9e, 0),
    "M3": (1013, 0x4f8f4f, 0x4f8f4f, 0),
    "M4": (1014, 0x8e6bb5, 0x8e6bb5, 0),
    "M5": (1015, 0x3fa0a0, 0x3fa0a0, 0),
    "M6": (1016, 0xd07030, 0xd07030, 0),
    "M7": (1017, 0xd0c040, 0xd0c040, 0),
    "clock M6": (1026, 0xffffff, 0xffffff, 0),
    "clock M7": (1027, 0xff40ff, 0xff40ff, 0),
    "level top": (1030, 0xffffff, 0xffffff, 0),
    "level branch": (1031, 0xff4040, 0xff4040, 0),
    "level middle": (1032, 0x40c0ff, 0x40c0ff, 0),
    "level leaf": (1033, 0x50a050, 0x50a050, 0),
}
LEVELS = {"clock_root": "top", "clock_trunk": "top", "clock_half": "top", "clock_branch": "branch",
          "clock_upper": "branch", "clock_section": "branch", "clock_middle": "middle",
          "clock_memory": "middle", "clock_spine": "top", "clock_tap": "top", "clkbuf": "branch",
          "clock_delay": "middle", "clock_chain": "middle"}
METAL_GDS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
OUTLINE_GDS = 235
LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
LEFS += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MEMORIES]


def def_from_database(database, directory):
    target = os.path.join(directory, "layout.def")
    script = os.path.join(directory, "write_def.tcl")
    nets = os.path.join(directory, "clock_nets.txt")
    with open(script, "w") as handle:
        handle.write("source flow/load.tcl\nread_kit {slow}\n")
        handle.write(f"read_db {{{database}}}\nwrite_def {{{target}}}\n")
        # each net driven by a clock buffer or gate, with the driver's name
        handle.write(f"set out [open {{{nets}}} w]\n")
        handle.write("foreach net [[ord::get_db_block] getNets] {\n"
                     "  foreach iterm [$net getITerms] {\n"
                     "    if {![$iterm isOutputSignal]} continue\n"
                     "    set inst [$iterm getInst]\n"
                     "    if {[regexp {^(clock_|clkbuf_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {\n"
                     "      puts $out \"[$net getName] [$inst getName]\"\n"
                     "    }\n"
                     "  }\n"
                     "}\nclose $out\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)
    return target


def macro_sizes():
    sizes = {}
    for path in LEFS:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    tech = pya.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + LEFS
    config.read_lef_with_def = False
    config.net_property_name = "NET"
    config.instance_property_name = "NAME"
    config.produce_cell_outlines = True
    config.cell_outline_layer = f"OUTLINE : {OUTLINE_GDS}/0"
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def clock_levels(directory):
    levels = {}
    with open(os.path.join(directory, "clock_nets.txt")) as handle:
        for line in handle:
            net, driver = line.split()
            levels[net] = next((level for name, level in LEVELS.items() if driver.startswith(name)), "leaf")
    return levels


def clock_picture(layout, levels):
    top = layout.top_cell()
    drawing = pya.Layout()
    drawing.dbu = layout.dbu
    canvas = drawing.create_cell("picture")
    layers = {name: drawing.layer(number, 0) for name, (number, *_rest) in STYLE.items()}
    sizes = macro_sizes()
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = instance.trans * pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        name = instance.property("NAME") or ""
        if master.startswith("fakeram"):
            canvas.shapes(layers["macros"]).insert(box)
        elif master.startswith("ICG"):
            canvas.shapes(layers["gates"]).insert(box)
        elif name.startswith("clock_"):
            canvas.shapes(layers["clock"]).insert(box)
    for metal, number in METAL_GDS.items():
        source = layout.find_layer(number, 0)
        if source is None:
            continue
        for shape in top.shapes(source).each():
            level = levels.get(shape.property("NET") or "")
            if level:
                canvas.shapes(layers["level " + level]).insert(shape.bbox())
    return drawing, canvas


def picture(layout):
    top = layout.top_cell()
    drawing = pya.Layout()
    drawing.dbu = layout.dbu
    canvas = drawing.create_cell("picture")
    layers = {name: drawing.layer(number, 0) for name, (number, *_rest) in STYLE.items()}

    # the reader leaves the cells empty, so each is drawn from its LEF size
    sizes = macro_sizes()
    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = instance.trans * pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        if master.startswith("fakeram"):
            canvas.shapes(layers["macros"]).insert(box)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = instance.property("NAME") or ""
        if master.startswith("ICG"):
            canvas.shapes(layers["gates"]).insert(box)
        elif name.startswith(("clock_", "clkbuf_")):
            canvas.shapes(layers["clock"]).insert(box)
        else:
            canvas.shapes(layers["cells"]).insert(box)

    # routing of the top cell, the upper clock nets over it
    for metal, number in METAL_GDS.items():
        source = layout.find_layer(number, 0)
        if source is None:
            continue
        for shape in top.shapes(source).each():
            net = shape.property("NET") or ""
            if net in ("VDD", "VSS"):
                continue
            target = f"clock {metal}" if metal in ("M6", "M7") and net.startswith("clock_") else metal
            canvas.shapes(layers[target]).insert(shape.bbox())
    return drawing, canvas


def save(drawing, canvas, image, width):
    view = pya.LayoutView()
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "picture.gds")
        drawing.write(path)
        view.load_layout(path, True)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for name, (number, fill, frame, pattern) in STYLE.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = canvas.dbbox()
    height = int(width * bbox.height() / bbox.width())
    view.save_image(image, width, height)


def main():
    arguments = sys.argv[1:]
    clock = arguments[:1] == ["--clock"]
    if clock:
        arguments = arguments[1:]
    if len(arguments) < 2 or (clock and not arguments[0].endswith(".odb")):
        print(__doc__)
        return 2
    source, image = arguments[0], arguments[1]
    width = int(arguments[2]) if len(arguments) > 2 else 1600
    with tempfile.TemporaryDirectory() as directory:
        path = def_from_database(source, directory) if source.endswith(".odb") else source
        layout = read_def(path)
        levels = clock_levels(directory) if clock else None
    drawing, canvas = clock_picture(layout, levels) if clock else picture(layout)
    save(drawing, canvas, image, width)
    print(f"wrote {image} ({os.path.getsize(image) // 1024} KB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
