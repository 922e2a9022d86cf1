# Layout picture of a level
#
# Run in two steps:
#   openroad -python -exit scripts/layout_picture.py dump LEVEL.odb SHAPES.txt
#   $PYTHON_EXE scripts/layout_picture.py draw SHAPES.txt OUT.png [WIDTH]
# Flops are coloured by the unit that holds them and other cells are grey (synthesis
# renames logic cells, so only flops keep their unit's name); macros, signal pins and the
# die outline are drawn.

import sys

UNITS = [
    ("u_dsort", "#d04040"),
    ("u_esort", "#e0a020"),
    ("u_elig", "#3080d0"),
    ("u_xbar", "#40a040"),
    ("u_enq", "#8050c0"),
    ("g_channel", "#8050c0"),
    ("u_axil", "#20a0a0"),
    ("u_csr", "#20a0a0"),
    ("", "#c8c8c8"),
]


def dump(odb_path, shapes_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Write one line per shape: kind, colour key, box in um
    with open(shapes_path, "w") as out:
        die = block.getDieArea()
        out.write(f"die - {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
                continue
            box = inst.getBBox()
            kind = "macro" if master.isBlock() else "cell"
            unit = next(prefix for prefix, _ in UNITS if inst.getName().startswith(prefix))
            if kind == "cell" and not master.isSequential():
                unit = ""
            out.write(f"{kind} {unit or '-'} {box.xMin() / dbu} {box.yMin() / dbu} "
                      f"{box.xMax() / dbu} {box.yMax() / dbu}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                box = pin.getBBox()
                out.write(f"pin - {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")


def draw(shapes_path, png_path, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = {prefix or "-": colour for prefix, colour in UNITS}
    layers = {}

    # Put each kind and unit on a layer of its own
    def layer_for(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return layers[key]

    for line in open(shapes_path):
        kind, unit, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        key = f"{kind}:{unit}"
        box = db.DBox(x0, y0, x1, y1)
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        if kind == "die":
            # Draw the outline as four thin edges
            edge = 0.004 * max(box.width(), box.height())
            for side in (db.DBox(x0, y0, x1, y0 + edge), db.DBox(x0, y1 - edge, x1, y1),
                         db.DBox(x0, y0, x0 + edge, y1), db.DBox(x1 - edge, y0, x1, y1)):
                top.shapes(layer_for(key)).insert(side)
            continue
        top.shapes(layer_for(key)).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for key, number in layers.items():
        kind, unit = key.split(":")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(number).layer}/0"
        colour = {"die": "#000000", "pin": "#000000", "macro": "#404040"}.get(kind, colours.get(unit, "#909090"))
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = max(200, int(width * bbox.height() / max(bbox.width(), 1e-3)))
    view.save_image(png_path, width, height)
    print(f"wrote {png_path} ({width} x {height})")


if sys.argv[1] == "dump":
    dump(sys.argv[2], sys.argv[3])
else:
    draw(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 1400)
