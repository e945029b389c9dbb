# ----------------------------------------------------------------------
# congestion_image.py  Routing congestion map as a PNG
# ----------------------------------------------------------------------

# python3 congestion_image.py CSV PNG, with the CSV from gui::dump_heatmap Routing
import csv
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]

cells = []
with open(source) as handle:
    for row in csv.reader(handle):
        try:
            x1, y1, x2, y2, value = (float(field) for field in row[:5])
        except ValueError:
            continue
        cells.append((x1, y1, x2, y2, value))
if not cells:
    sys.exit("no congestion cells in " + source)

# Four pixels a micron, origin at the lower left
scale = 4
width = int(max(cell[2] for cell in cells) * scale) + 1
height = int(max(cell[3] for cell in cells) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


# Usage in percent: white below 50, yellow at 80, red at 100, dark red above
def colour(value):
    if value < 50:
        return (255, 255, 255)
    if value < 80:
        share = (value - 50) / 30
        return (255, 255, int(255 * (1 - share)))
    if value < 100:
        share = (value - 80) / 20
        return (255, int(255 * (1 - share)), 0)
    return (128, 0, 0)


for x1, y1, x2, y2, value in cells:
    shade = colour(value)
    for row in range(int(y1 * scale), min(int(y2 * scale), height)):
        line = image[height - 1 - row]
        for column in range(int(x1 * scale), min(int(x2 * scale), width)):
            line[column] = shade

# Die outline
for column in range(width):
    image[0][column] = image[height - 1][column] = (0, 0, 0)
for row in range(height):
    image[row][0] = image[row][width - 1] = (0, 0, 0)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
