#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

# SITE AND GRIDS (sky130hd)
SITE_W = 0.46
ROW_H = 2.72
DBU = 1000
SRAM_TOP_PITCH = 6.9      # SRAM top edges at 0.8 um above a multiple of 6.9 um routed clean
SRAM_TOP_OFFSET = 0.8

# TARGETS
UTILIZATION = 0.46
ASPECT = 2.0              # width over height, long edges north and south
DIE_MARGIN_X = 22 * SITE_W
DIE_MARGIN_Y = 4 * ROW_H

# FIELD
COLUMNS = 4
ROWS = 2
COLUMN_GAP = 80.0
NORTH_BAND = 45.0         # write side of lanes 0 to 3, and the wires of lanes 4 to 7 to their channels
MID_CHANNEL = 150.0
SOUTH_BAND_MIN = 400.0
END_MIN = 350.0
HALO = 10.0               # keep-out ring around each SRAM, rows are cut inside it
MOUTH = 20.0              # soft blockage reach beyond each end of a vertical channel
SAMPLE_SPAN = 2000.0
TAP_REACH = 600.0
STAGE_W = 160.0           # pass-through stage regions, each about four times the area of its 161 flops
STAGE_H = 120.0

# READ PATH
BIT_COLUMNS = 4
COLUMN_MARGIN = 20.0      # from the core's west and east edges
SELECT_W = 360.0          # select generator between columns 1 and 2
SAMPLE_STRIP = 30.0       # along the pins, for the sample registers
OUTER_PINS = 250.0        # of the sample span, for each outer column's 96 pins
LANE_STRIP = 40.0         # under the south SRAMs, for the read logic of lanes 4 to 7

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def snap_up(value, pitch, offset=0.0):
    return math.ceil((value - offset) / pitch - 1e-9) * pitch + offset


def snap_nearest(value, pitch):
    return round(value / pitch) * pitch


def grid(value):
    return round(round(value * DBU / 5) * 5 / DBU, 3)


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def macro_size(lef_path, name):
    text = Path(lef_path).read_text()
    match = re.search(rf"MACRO {name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) != "module":
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a given core in um, in place of the one that the utilization target sizes")
    args = parser.parse_args()

    # AREA
    areas = liberty_areas(args.liberty)
    macro_w, macro_h = macro_size(args.macro_lef, MACRO)
    masters = netlist_masters(args.netlist)
    macros = masters.pop(MACRO, 0)
    if macros != COLUMNS * ROWS:
        raise SystemExit(f"expected {COLUMNS * ROWS} instances of {MACRO}, found {macros}")
    unknown = sorted(m for m in masters if m not in areas)
    if unknown:
        raise SystemExit(f"cells without a Liberty area: {', '.join(unknown[:10])}")
    cell_area = sum(areas[m] * n for m, n in masters.items())
    macro_area = macros * macro_w * macro_h
    core_area = (cell_area + macro_area) / UTILIZATION

    # CORE
    # The outline follows the target alone, to the nearest row and site, and the field must fit in it.
    height = snap_nearest(math.sqrt(core_area / ASPECT), ROW_H)
    width = snap_nearest(math.sqrt(core_area * ASPECT), SITE_W)
    if args.core:
        # A revision that takes an earlier release's place keeps its core, and so its outline and pins.
        width, height = args.core
        if abs(snap_nearest(width, SITE_W) - width) > 1e-6 or abs(snap_nearest(height, ROW_H) - height) > 1e-6:
            raise SystemExit(f"core {width} x {height} um is not on the site and row grid")
    field_w = COLUMNS * macro_w + (COLUMNS - 1) * COLUMN_GAP
    if width < field_w + 2 * END_MIN:
        raise SystemExit(f"core width {width:.2f} um leaves less than {END_MIN} um beside the SRAM field")
    core = [DIE_MARGIN_X, DIE_MARGIN_Y, DIE_MARGIN_X + width, DIE_MARGIN_Y + height]
    die = [0.0, 0.0, core[2] + DIE_MARGIN_X, core[3] + DIE_MARGIN_Y]

    # ROWS OF SRAMS, NORTH TO SOUTH
    north_top = snap_down(core[3] - NORTH_BAND, SRAM_TOP_PITCH, SRAM_TOP_OFFSET)
    south_top = snap_down(north_top - macro_h - MID_CHANNEL, SRAM_TOP_PITCH, SRAM_TOP_OFFSET)
    row_bottoms = [grid(north_top - macro_h), grid(south_top - macro_h)]
    if row_bottoms[1] - core[1] < SOUTH_BAND_MIN:
        raise SystemExit(f"south band of {row_bottoms[1] - core[1]:.1f} um, less than {SOUTH_BAND_MIN} um")

    # COLUMNS, CENTRED
    field_x0 = snap_down(core[0] + (width - field_w) / 2, SITE_W, core[0])
    pitch = snap_up(macro_w + COLUMN_GAP, SITE_W)
    column_x = [grid(field_x0 + c * pitch) for c in range(COLUMNS)]
    field = [column_x[0], row_bottoms[1], grid(column_x[-1] + macro_w), grid(north_top)]

    # Both rows are mirrored about x, so port 0 (write) faces north and port 1 (read) faces south.
    slots = []
    for lane in range(COLUMNS * ROWS):
        row, column = divmod(lane, COLUMNS)
        slots.append({"lane": lane, "row": row, "column": column,
                      "x": column_x[column], "y": row_bottoms[row], "orient": "MX"})

    # BANDS
    bands = {
        "north": [grid(north_top), core[3]],
        "mid": [grid(south_top), row_bottoms[0]],
        "south": [core[1], row_bottoms[1]],
    }

    # SOFT BLOCKAGES OVER THE VERTICAL CHANNELS AND THEIR MOUTHS
    channels = []
    for row in range(ROWS):
        for column in range(COLUMNS - 1):
            channels.append([grid(column_x[column] + macro_w), grid(row_bottoms[row] - MOUTH),
                             column_x[column + 1], grid(row_bottoms[row] + macro_h + MOUTH)])

    # CLOCK TAPS
    centre_x = grid((core[0] + core[2]) / 2)
    taps = []
    for column in range(COLUMNS):
        x = grid(column_x[column] + macro_w / 2)
        taps.append({"name": f"north_{column}", "band": "north", "x": x,
                     "y": grid(sum(bands["north"]) / 2)})
        taps.append({"name": f"mid_{column}", "band": "mid", "x": x, "y": grid(sum(bands["mid"]) / 2)})

    # PASS-THROUGH STAGES
    # The end stages stand in the margins next to the field and the middle one at the centre of the mid
    # channel, so that no segment of the bus is much over 1.1 mm.
    mid_y = (bands["mid"][0] + bands["mid"][1]) / 2
    inner_west = field[0] - HALO - 10.0
    inner_east = field[2] + HALO + 10.0
    stage_x = [inner_west - STAGE_W, centre_x - STAGE_W / 2, inner_east]
    stages = [{"pattern": f"u_pt_stage_{index}.*",
               "box": [grid(x), grid(mid_y - STAGE_H / 2), grid(x + STAGE_W), grid(mid_y + STAGE_H / 2)]}
              for index, x in enumerate(stage_x)]

    # BIT COLUMNS AND SELECT GENERATOR
    # Four columns side by side across the south band, column 0 to the west, with the select generator
    # between the inner two. The outer columns also take the margins beside the south SRAM row, and the
    # band is shared so that every column has the same area.
    read_y0 = grid(core[1] + SAMPLE_STRIP)
    read_y1 = grid(bands["south"][1] - HALO - LANE_STRIP)
    read_h = read_y1 - read_y0
    band_w = width - 2 * COLUMN_MARGIN - SELECT_W
    top = grid(bands["mid"][0] - HALO)
    margin_boxes = [[grid(core[0] + COLUMN_MARGIN), read_y1, grid(field[0] - HALO - 10.0), top],
                    [grid(field[2] + HALO + 10.0), read_y1, grid(core[2] - COLUMN_MARGIN), top]]
    margin_area = (margin_boxes[0][2] - margin_boxes[0][0]) * (margin_boxes[0][3] - margin_boxes[0][1])
    outer_w = ((band_w * read_h + 2 * margin_area) / BIT_COLUMNS - margin_area) / read_h
    inner_w = (band_w - 2 * outer_w) / 2
    column_widths = [outer_w, inner_w, inner_w, outer_w]
    columns = []
    x0 = core[0] + COLUMN_MARGIN
    for column, column_w in enumerate(column_widths):
        if column == BIT_COLUMNS // 2:
            select = [grid(x0), read_y0, grid(x0 + SELECT_W), read_y1]
            x0 += SELECT_W
        boxes = [[grid(x0), read_y0, grid(x0 + column_w), read_y1]]
        if column in (0, BIT_COLUMNS - 1):
            boxes.append(margin_boxes[0 if column == 0 else 1])
        columns.append({"column": column, "boxes": boxes})
        x0 += column_w

    # SOUTH TAPS
    # Taps stand in every region of the read path, west to east, at the centre of each column's box in
    # the band (two, at its quarter points, where the box is wider than TAP_REACH), of the select box and
    # of each margin box, so that no tree below a tap reaches far beyond its own region.
    south_boxes = [columns[0]["boxes"][0], margin_boxes[0], columns[1]["boxes"][0], select,
                   columns[2]["boxes"][0], columns[3]["boxes"][0], margin_boxes[1]]
    south_taps = []
    for box in south_boxes:
        parts = 2 if box[2] - box[0] > TAP_REACH else 1
        for part in range(parts):
            south_taps.append((grid(box[0] + (box[2] - box[0]) * (2 * part + 1) / (2 * parts)),
                               grid((box[1] + box[3]) / 2)))
    for index, (x, y) in enumerate(sorted(south_taps)):
        taps.append({"name": f"south_{index}", "band": "south", "x": x, "y": y})

    # CONTROL
    # The multiframe timer, the crossings and the register file stand in the east margin from the mid
    # channel up, beside the last pass-through stage, because column 3 takes the margin below them and
    # the mid channel has no room across for them next to the pass-through bus.
    control = [grid(stages[-1]["box"][2] + 10.0), grid(bands["mid"][0]), grid(core[2] - COLUMN_MARGIN),
               grid(bands["north"][0])]

    # SAMPLE PINS BY COLUMN
    # The outer columns lie beyond the ends of the span, so their pins take its ends and the inner columns'
    # pins the rest, each up to the centre.
    span_x0 = centre_x - SAMPLE_SPAN / 2
    cuts = [span_x0, span_x0 + OUTER_PINS, centre_x, span_x0 + SAMPLE_SPAN - OUTER_PINS, span_x0 + SAMPLE_SPAN]
    for column in columns:
        index = column["column"]
        column["pins"] = [grid(cuts[index]), grid(cuts[index + 1])]

    core_box = (core[2] - core[0]) * (core[3] - core[1])
    plan = {
        "die": [grid(v) for v in die],
        "core": [grid(v) for v in core],
        "macro": {"master": MACRO, "width": macro_w, "height": macro_h, "halo": HALO},
        "slots": slots,
        "field": field,
        "bands": bands,
        "channels": channels,
        "taps": taps,
        "stages": stages,
        "columns": columns,
        "select": select,
        "control": control,
        "sample_span": SAMPLE_SPAN,
        "utilization_target": UTILIZATION,
        **({"core_given": [width, height]} if args.core else {}),
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / core_box, 4),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "export DIE_AREA = {} {} {} {}\n".format(*plan["die"]) +
        "export CORE_AREA = {} {} {} {}\n".format(*plan["core"]))
    (out / "floorplan.tcl").write_text(f"set ::floorplan {tcl_value(plan)}\n")

    end_w = field[0] - core[0]
    print(f"core {width:.2f} x {height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um")
    print(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {plan['utilization']:.1%}")
    print(f"bands: north {bands['north'][1] - bands['north'][0]:.1f}, "
          f"mid {bands['mid'][1] - bands['mid'][0]:.1f}, south {bands['south'][1] - bands['south'][0]:.1f} um; "
          f"ends {end_w:.1f} um")


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


if __name__ == "__main__":
    main()
