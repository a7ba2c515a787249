import argparse
import re
import struct
import zlib

import numpy as np
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Draw the placed block as a PNG, one colour per unit.")
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
height = int(die.dy() * scale) + 1
image = np.full((height, args.width, 3), 255, dtype=np.uint8)

# UNIT COLOURS
lane_colours = [(230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
                (145, 30, 180), (70, 200, 200), (240, 50, 230), (128, 128, 0), (0, 128, 128),
                (170, 110, 40), (128, 0, 0)]
unit_colours = {
    "u_normalizer": (0, 0, 0),
    "u_sequencer": (90, 90, 90),
    "u_track_delay": (100, 50, 0),
    "u_fifo": (0, 0, 128),
    "u_ingest": (0, 0, 128),
    "u_track_store": (0, 0, 128),
    "u_config": (120, 120, 200),
    "u_weight_store": (200, 160, 120),
    "u_output": (250, 190, 212),
}
other_colour = (200, 200, 200)
macro_colour = (110, 110, 110)
lane_pattern = re.compile(r"g_lane\\?\[(\d+)\\?\]")


def colour_of(name):
    match = lane_pattern.match(name)
    if match:
        return lane_colours[int(match.group(1)) % len(lane_colours)]
    for prefix, colour in unit_colours.items():
        if name.startswith(prefix):
            return colour
    return other_colour


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height - y1:height - y0, x0:x1] = colour


# INSTANCES
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), macro_colour)
    elif not master.isFiller() and not master.getName().startswith("TAPCELL"):
        paint(inst.getBBox(), colour_of(inst.getName()))

# PLACEMENT BLOCKAGES (the notch)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = int((box.xMax() - die.xMin()) * scale)
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = int((box.yMax() - die.yMin()) * scale)
    if blockage.isSoft():
        continue
    image[height - y1:height - y0, x0:x1] = (235, 235, 235)

# DIE OUTLINE
image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0


def write_png(path, pixels):
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


write_png(args.png, image)
print(f"layout_picture: {args.png}, {args.width} x {height} pixels")
