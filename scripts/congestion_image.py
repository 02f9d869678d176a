"""Draws the table of scripts/congestion_map.tcl as a PNG. Routing cells are
summed in tiles of four by four, and each tile is coloured by the worse of
its horizontal and vertical use. Macros are grey where their tile is quiet."""
import struct
import sys
import zlib

table_file, png_file = sys.argv[1], sys.argv[2]
bands = [
    (0.50, (40, 40, 120)),
    (0.70, (40, 140, 60)),
    (0.85, (220, 200, 40)),
    (1.00, (240, 120, 30)),
    (float("inf"), (220, 20, 20)),
]

# READ
tile = 4
scale = 10

macros = []
sums = {}
with open(table_file) as table:
    header = table.readline().split()
    columns, rows = int(header[4]) // tile, int(header[6]) // tile
    for line in table:
        fields = line.split()
        if fields[0] == "macro":
            macros.append([int(value) // tile for value in fields[1:]])
            continue
        x, y = int(fields[0]) // tile, int(fields[1]) // tile
        if x >= columns or y >= rows:
            continue
        entry = sums.setdefault((x, y), [0.0, 0.0, 0.0, 0.0])
        for index in range(4):
            entry[index] += float(fields[2 + index])
cells = {}
for key, (h_used, h_room, v_used, v_room) in sums.items():
    worst = 0.0
    for used, room in ((h_used, h_room), (v_used, v_room)):
        if room > 0:
            worst = max(worst, used / room)
        elif used > 0:
            worst = max(worst, 2.0)
    cells[key] = worst

# PIXELS
# Rows of the picture run north to south.
pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
counts = [0] * len(bands)
for (x, y), worst in cells.items():
    for index, (limit, colour) in enumerate(bands):
        if worst <= limit:
            counts[index] += 1
            break
    for dy in range(scale):
        row = pixels[(rows - 1 - y) * scale + dy]
        for dx in range(scale):
            row[x * scale + dx] = colour
for x1, y1, x2, y2 in macros:
    for y in range(y1, min(y2, rows - 1) + 1):
        for x in range(x1, min(x2, columns - 1) + 1):
            if cells.get((x, y), 0.0) <= bands[0][0]:
                for dy in range(scale):
                    row = pixels[(rows - 1 - y) * scale + dy]
                    for dx in range(scale):
                        row[x * scale + dx] = (150, 150, 150)

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

total = sum(counts)
labels = ["to 50%", "50 to 70%", "70 to 85%", "85 to 100%", "over 100%"]
print("tiles by use: " + ", ".join(
    f"{label} {count} ({100.0 * count / total:.1f}%)" for label, count in zip(labels, counts)))
