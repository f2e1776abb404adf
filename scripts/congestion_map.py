import re
import struct
import sys
import zlib

# overflow from the global router's congestion report, summed in square bins and drawn over the macro outlines
# of a layout_boxes.tcl file: grey macros, then yellow to red by overflow, zero-capacity overflow in purple
WIDTH = 700
BIN_UM = 20.0


def read_overflow(report_path):
    bins = {}
    capacity = overflow = None
    for line in open(report_path):
        found = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", line)
        if found:
            capacity, overflow = int(found.group(1)), int(found.group(3))
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            x0, y0 = float(found.group(1)), float(found.group(2))
            key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
            total, zero = bins.get(key, (0, 0))
            bins[key] = (total + overflow, zero + (overflow if capacity == 0 else 0))
    return bins


def main(boxes_path, report_path, png_path):
    rows = [line.split() for line in open(boxes_path)]
    die = [int(value) for value in rows[0][1:]]
    scale = die[2] / (WIDTH - 1)
    height = int(die[3] / scale) + 1
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        left, right = int(x0 / scale), min(WIDTH - 1, int(x1 / scale))
        bottom, top = int(y0 / scale), min(height - 1, int(y1 / scale))
        for y in range(max(0, bottom), top + 1):
            for x in range(max(0, left), right + 1):
                image[height - 1 - y][x] = colour

    for kind, *box in rows[1:]:
        if kind == "macro":
            paint(*map(int, box), (200, 200, 200))

    bins = read_overflow(report_path)
    peak = max([total for total, _ in bins.values()] + [1])
    dbu = 1000
    for (bx, by), (total, zero) in bins.items():
        if total == 0:
            continue
        level = min(1.0, total / (0.25 * peak))
        colour = (150, 0, 200) if zero * 2 > total else (255, int(220 * (1 - level)), 0)
        paint(bx * BIN_UM * dbu, by * BIN_UM * dbu, (bx + 1) * BIN_UM * dbu, (by + 1) * BIN_UM * dbu, colour)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"{sum(total for total, _ in bins.values())} overflow in {len(bins)} bins, "
          f"{sum(zero for _, zero in bins.values())} of it where the capacity is zero")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
