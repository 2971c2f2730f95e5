"""Draw a placement picture of a MARKHOR-HPE database: memories dark grey, flops coloured by unit, other cells light grey.

Run under OpenROAD's Python: openroad -python scripts/layout_picture.py DB PNG [WIDTH]
"""

import struct
import sys
import zlib

import odb

UNITS = {
    "u_hop_pipeline": (220, 80, 60),
    "u_recirc_merge": (60, 140, 220),
    "u_loss_jitter": (240, 170, 40),
    "u_ingress_gearbox": (70, 170, 90),
    "u_generator": (160, 90, 190),
    "u_register_port": (40, 180, 180),
    "u_clock_reset": (230, 40, 160),
}
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
BLOCKAGE = (255, 225, 225)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                on_edge = edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge if on_edge else colour)

    # keep-out
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)

    # cells, then memories on top
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        unit = inst.getName().split(".")[0]
        fill(inst.getBBox(), UNITS.get(unit, OTHER))
    for inst in macros:
        fill(inst.getBBox(), MACRO, MACRO_EDGE)

    # core outline
    core = block.getCoreArea()
    x0, x1 = int((core.xMin() - die.xMin()) * scale), int((core.xMax() - die.xMin()) * scale)
    y0, y1 = int((die.yMax() - core.yMax()) * scale), int((die.yMax() - core.yMin()) * scale)
    for x in range(x0, min(width, x1 + 1)):
        for y in (y0, min(height - 1, y1)):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(CORE_EDGE)
    for y in range(y0, min(height, y1 + 1)):
        for x in (x0, min(width - 1, x1)):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(CORE_EDGE)

    write_png(picture, pixels, width, height)
    print(f"{picture}: {width} x {height} pixels, {len(macros)} memories")


main()
