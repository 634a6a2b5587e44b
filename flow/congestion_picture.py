import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--scale", type=float, default=5.0)
args = parser.parse_args()

tiles = []
macros = []
with open(args.csv) as table:
    for row in csv.DictReader(table):
        box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
        if row["kind"] == "macro":
            macros.append(box)
            continue
        shares = []
        for direction in ("horizontal", "vertical"):
            capacity = float(row[direction + "_capacity"])
            if capacity > 0:
                shares.append(float(row[direction + "_use"]) / capacity)
        tiles.append((box, max(shares) if shares else 0.0))

width = int(round(max(box[2] for box, _ in tiles) * args.scale))
height = int(round(max(box[3] for box, _ in tiles) * args.scale))
pixels = [[(255, 255, 255)] * width for _ in range(height)]


# blue through green and yellow to red as use goes from 0 to 100%, black above
def colour(share):
    if share > 1.0:
        return (0, 0, 0)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 190, 90)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            fraction = (share - low) / (high - low)
            return tuple(int(a + (b - a) * fraction) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def span(low, high, limit):
    return range(max(0, int(low * args.scale)), min(limit, int(high * args.scale)))


for (x0, y0, x1, y1), share in tiles:
    fill = colour(share)
    for y in span(y0, y1, height):
        row = pixels[height - 1 - y]
        for x in span(x0, x1, width):
            row[x] = fill

# macro outlines in white
for x0, y0, x1, y1 in macros:
    for y in span(y0, y1, height):
        for x in (int(x0 * args.scale), int(x1 * args.scale) - 1):
            if 0 <= x < width:
                pixels[height - 1 - y][x] = (255, 255, 255)
    for x in span(x0, x1, width):
        for y in (int(y0 * args.scale), int(y1 * args.scale) - 1):
            if 0 <= y < height:
                pixels[height - 1 - y][x] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.output, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
