"""Draws the global router's congestion report over the floorplan as a PNG.

Each gcell edge that the report lists is a dot, yellow where one track is short and red where four or
more are; SRAM slots are grey frames, the bit-column and control regions blue, the select generator
purple and the pass-through stages green. Only the standard library is used.
"""
import argparse
import json
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (90, 90, 90)
BLUE = (30, 30, 170)
PURPLE = (150, 40, 150)
GREEN = (40, 140, 40)
SHORT_ONE = (250, 220, 110)
SHORT_MANY = (220, 40, 30)

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_report(path):
    """Returns [(x0, y0, x1, y1, short)] for every listed gcell edge; fails on an entry it can't read."""
    entries = []
    short = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("violation type:") or line.startswith("srcs:"):
                continue
            found = COMMENT.match(line)
            if found:
                capacity, usage, _ = (int(value) for value in found.groups())
                short = usage - capacity
                continue
            found = BOX.match(line)
            if found and short is not None:
                entries.append(tuple(float(value) for value in found.groups()) + (short,))
                short = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {line[:80]}")
    return entries


class Canvas:
    def __init__(self, width, height, scale, origin):
        self.width, self.height, self.scale, self.origin = width, height, scale, origin
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def point(self, x, y):
        column = int((x - self.origin[0]) * self.scale)
        row = self.height - 1 - int((y - self.origin[1]) * self.scale)
        return min(max(column, 0), self.width - 1), min(max(row, 0), self.height - 1)

    def fill(self, box, colour):
        (c0, r1), (c1, r0) = self.point(box[0], box[1]), self.point(box[2], box[3])
        for row in range(r0, r1 + 1):
            self.pixels[row][3 * c0:3 * (c1 + 1)] = bytes(colour) * (c1 - c0 + 1)

    def frame(self, box, colour):
        x0, y0, x1, y1 = box
        thin = 1.0 / self.scale
        for edge in ((x0, y0, x1, y0 + thin), (x0, y1 - thin, x1, y1), (x0, y0, x0 + thin, y1),
                     (x1 - thin, y0, x1, y1)):
            self.fill(edge, colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    die = plan["die"]
    scale = (args.width - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    canvas = Canvas(args.width, height, scale, (die[0], die[1]))

    entries = read_report(args.report)
    for x0, y0, x1, y1, short in entries:
        canvas.fill((x0, y0, x1, y1), SHORT_MANY if short >= 4 else SHORT_ONE)

    width, height_um = plan["macro"]["width"], plan["macro"]["height"]
    for slot in plan["slots"]:
        canvas.frame((slot["x"], slot["y"], slot["x"] + width, slot["y"] + height_um), GREY)
    for column in plan["columns"]:
        for box in column["boxes"]:
            canvas.frame(box, BLUE)
    canvas.frame(plan["control"], BLUE)
    canvas.frame(plan["select"], PURPLE)
    for stage in plan["stages"]:
        canvas.frame(stage["box"], GREEN)
    canvas.frame(die, BLACK)
    canvas.write_png(args.png)
    print(f"{args.png}: {len(entries)} gcell edges over capacity, "
          f"{sum(1 for entry in entries if entry[4] >= 4)} of them by four tracks or more")


if __name__ == "__main__":
    main()
