import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS OF THE PICTURE
# Drawn from the bottom up: (name, layer, fill, frame, dither pattern, frame width). Pattern 1 is hollow.
STYLE = [
    ("halos", (100, 1), 0xF4D7A8, 0xD8A050, 2, 1),
    ("taps", (100, 2), 0xC8CCD4, 0xC8CCD4, 0, 0),
    ("cells", (100, 3), 0x3465A4, 0x3465A4, 0, 0),
    ("macros", (100, 4), 0xC0504D, 0x7F1F1D, 0, 2),
    ("straps_vertical", (100, 5), 0x4E9A06, 0x4E9A06, 2, 0),
    ("straps_horizontal", (100, 6), 0x8064A2, 0x8064A2, 2, 0),
    ("die", (100, 7), 0xFFFFFF, 0x000000, 1, 2),
    ("pins", (100, 8), 0x000000, 0x000000, 0, 1),
    ("regions", (100, 9), 0xE07000, 0xE07000, 1, 2),
    ("marked", (100, 10), 0xFF0000, 0x800000, 0, 1),
]

# Supply straps of the grid; the met1 rails would cover the whole core.
VERTICAL_LAYER = "met4"
HORIZONTAL_LAYER = "met5"

# Standard cells are one or two rows high.
MACRO_HEIGHT_UM = 20.0

# Property that carries an instance's name
INSTANCE_NAME = 1


def read_def(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    # The cell LEF names GDS files as FOREIGN, so its own geometry has to be asked for.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.instance_property_name = INSTANCE_NAME
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def find_layer(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def picture_layout(layout, pin_marker_um, tap_cell, marked, mark_um):
    top = layout.top_cell()
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(number, datatype, name) for name, (number, datatype), *_ in STYLE}

    # Cells and macros, from the outlines of the placed instances
    # Vias are instances too, but have no outline.
    outline = find_layer(layout, "OUTLINE")
    macro_count = 0
    cell_count = 0
    for instance in top.each_inst() if outline is not None else []:
        box = instance.cell_inst.bbox(layout, outline)
        if box.empty():
            continue
        if box.height() * layout.dbu > MACRO_HEIGHT_UM:
            cell.shapes(layers["macros"]).insert(box)
            macro_count += 1
        elif layout.cell(instance.cell_index).name == tap_cell:
            cell.shapes(layers["taps"]).insert(box)
        else:
            cell.shapes(layers["cells"]).insert(box)
            cell_count += 1
        if str(instance.property(INSTANCE_NAME)).replace("\\", "") in marked:
            # Marked cells are far smaller than a pixel, so each gets a marker of fixed size.
            centre = box.center()
            half = int(mark_um / 2 / layout.dbu)
            cell.shapes(layers["marked"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half,
                                                        centre.y + half))

    # Supply wires of the top, split by layer
    for source, target in ((VERTICAL_LAYER, "straps_vertical"), (HORIZONTAL_LAYER, "straps_horizontal")):
        index = find_layer(layout, source)
        if index is not None:
            cell.shapes(layers[target]).insert(top.shapes(index))

    # Pins are far smaller than a pixel, so each gets a marker of fixed size.
    half = int(pin_marker_um / 2 / layout.dbu)
    pin_count = 0
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            centre = shape.bbox().center()
            cell.shapes(layers["pins"]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half,
                                                      centre.y + half))
            pin_count += 1

    index = find_layer(layout, "PLACEMENT_BLK")
    if index is not None:
        cell.shapes(layers["halos"]).insert(top.shapes(index))
    if outline is not None and top.shapes(outline).size():
        cell.shapes(layers["die"]).insert(top.shapes(outline))
    else:
        cell.shapes(layers["die"]).insert(top.bbox())
    return picture, cell_count, macro_count, pin_count


def draw_regions(picture, plan_file):
    plan = json.loads(open(plan_file).read())
    boxes = [box for column in plan["columns"] for box in column["boxes"]]
    boxes += [plan["select"], plan["control"]] + [stage["box"] for stage in plan["stages"]]
    layer = picture.layer(100, 9, "regions")
    shapes = picture.top_cell().shapes(layer)
    for x0, y0, x1, y1 in boxes:
        shapes.insert(db.DBox(x0, y0, x1, y1).to_itype(picture.dbu))
    return len(boxes)


def render(picture, pictures):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    for name, (number, datatype), fill, frame, dither, width in STYLE:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        node.transparent = dither > 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = picture.top_cell().dbbox()
    margin = 0.02 * max(box.width(), box.height())
    box = db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
    for path, width in pictures:
        height = max(1, round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 0, 0, box, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise RuntimeError(f"no picture written to {path}")
        print(f"wrote {path} ({width} x {height} px)")


def main():
    parser = argparse.ArgumentParser(description="Draws a placed DEF: cells, macros, pins, power straps and regions.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--png", nargs=2, action="append", required=True, metavar=("FILE", "WIDTH"))
    parser.add_argument("--tap-cell", default="", help="drawn apart from the other cells")
    parser.add_argument("--pin-marker", type=float, default=6.0, help="side of a pin marker in um")
    parser.add_argument("--floorplan", help="floorplan.json, whose placement regions are drawn as frames")
    parser.add_argument("--mark", help="file of instance names, one a line, drawn as red markers")
    parser.add_argument("--mark-size", type=float, default=12.0, help="side of a cell marker in um")
    args = parser.parse_args()

    marked = set()
    if args.mark:
        marked = {line.strip().replace("\\", "") for line in open(args.mark) if line.strip()}
    layout = read_def(args.def_file, args.lef)
    picture, cells, macros, pins = picture_layout(layout, args.pin_marker, args.tap_cell, marked, args.mark_size)
    if marked:
        count = picture.top_cell().shapes(picture.layer(*STYLE[-1][1], "marked")).size()
        print(f"{args.mark}: {count} of {len(marked)} marked cells found")
        if count != len(marked):
            print("marked cells missing from the layout", file=sys.stderr)
            return 1
    print(f"{args.def_file}: {cells} cells, {macros} macros, {pins} pin shapes")
    if args.floorplan:
        print(f"{args.floorplan}: {draw_regions(picture, args.floorplan)} placement regions")
    if cells == 0 or macros == 0 or pins == 0:
        print("nothing placed to draw", file=sys.stderr)
        return 1
    render(picture, [(path, int(width)) for path, width in args.png])
    return 0


if __name__ == "__main__":
    sys.exit(main())
