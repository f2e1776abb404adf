import struct
import sys
import zlib

COLOURS = {
    "macro": (90, 90, 90),
    "spare": (0, 150, 0),
    "pin": (0, 0, 230),
    "west": (230, 140, 40),
    "east": (40, 140, 230),
    "input": (160, 40, 200),
    "search": (215, 190, 0),
    "packer": (40, 190, 170),
    "tables": (120, 120, 0),
    "regs": (230, 0, 230),
    "u_coef_store": (200, 60, 60),
    "channel0": (200, 60, 60),
    "channel1": (200, 60, 60),
    "channel2": (200, 60, 60),
    "channel3": (200, 60, 60),
}
OTHER = (150, 150, 150)
WIDTH = 700


def main(boxes_path, png_path):
    rows = [line.split() for line in open(boxes_path)]
    die = [int(value) for value in rows[0][1:]]
    scale = die[2] / (WIDTH - 1)
    height = int(die[3] / scale) + 1
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def paint(x0, y0, x1, y1, colour, outline=False):
        left, right = int(x0 / scale), min(WIDTH - 1, int(x1 / scale))
        bottom, top = int(y0 / scale), min(height - 1, int(y1 / scale))
        for y in range(max(0, bottom), top + 1):
            for x in range(max(0, left), right + 1):
                if outline and x not in (left, right) and y not in (bottom, top):
                    continue
                image[height - 1 - y][x] = colour

    # macros first, then cells, then region outlines on top
    for kind, *box in rows[1:]:
        if kind == "macro":
            paint(*map(int, box), COLOURS["macro"])
    for kind, *box in rows[1:]:
        if kind not in ("macro", "region"):
            paint(*map(int, box), COLOURS.get(kind, OTHER))
    for kind, *box in rows[1:]:
        if kind == "region":
            paint(*map(int, box), (0, 0, 0), outline=True)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
