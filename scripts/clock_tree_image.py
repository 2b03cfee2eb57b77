import struct
import sys
import zlib

listing, picture = sys.argv[1:3]
width = 1100
colours = {"buffer": (30, 90, 200), "gate": (220, 120, 0), "register": (190, 190, 190), "macro": (200, 0, 0)}

# EDGES
edges = []
with open(listing) as lines:
    die = next(lines).split()
    die_x, die_y = float(die[1]), float(die[2])
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"clock_tree_image: unparsed line: {line.strip()}")
        edges.append(([float(value) for value in fields[:4]], fields[4]))
if not edges:
    sys.exit("clock_tree_image: no clock edges")
scale = (width - 1) / die_x
height = int(die_y * scale) + 1
pixels = bytearray([255] * (width * height * 3))


def plot(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        offset = ((height - 1 - y) * width + x) * 3
        pixels[offset:offset + 3] = bytes(colour)


def line(x0, y0, x1, y1, colour):
    dx, dy = abs(x1 - x0), -abs(y1 - y0)
    sx, sy = (1 if x0 < x1 else -1), (1 if y0 < y1 else -1)
    error = dx + dy
    while True:
        plot(x0, y0, colour)
        if x0 == x1 and y0 == y1:
            return
        step = 2 * error
        if step >= dy:
            error += dy
            x0 += sx
        if step <= dx:
            error += dx
            y0 += sy


# DRAW
# Register leaves first, so that the trunk is drawn over them.
for kind in ("register", "macro", "gate", "buffer"):
    for (x0, y0, x1, y1), edge_kind in edges:
        if edge_kind == kind:
            line(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale), colours[kind])

# PNG
rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"clock_tree_image: {len(edges)} edges drawn in {picture}")
