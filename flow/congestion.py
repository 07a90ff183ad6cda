import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1:3]
TILE_UM = 2.0
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# TRACK PITCH AND DIE
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
pitch = {}
for axis, step, layer in re.findall(r"TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (\S+) ;", text):
    pitch.setdefault(layer, int(step))
tile = int(TILE_UM * units)
columns = (die[2] - die[0]) // tile + 1
rows = (die[3] - die[1]) // tile + 1
usage = [[0.0] * columns for _ in range(rows)]

# SIGNAL WIRES
# Each segment's length is spread over the tiles it crosses.
nets = text[text.index("\nNETS "):]
segment = re.compile(r"(?:ROUTED|NEW) (M\d) (?:\S+ )?\( (\d+) (\d+) \S* ?\) \( (\S+) (\S+) \S* ?\)")
wires = 0
for layer, x1, y1, x2, y2 in segment.findall(nets):
    if layer not in LAYERS:
        continue
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    wires += 1
    step = max(1, tile // 4)
    length = abs(x2 - x1) + abs(y2 - y1)
    points = max(1, length // step)
    share = length / points
    for index in range(points):
        x = x1 + (x2 - x1) * (index + 0.5) / points
        y = y1 + (y2 - y1) * (index + 0.5) / points
        usage[int((y - die[1]) // tile)][int((x - die[0]) // tile)] += share
if wires == 0:
    sys.exit("no routed signal wire found in " + def_file)

# Capacity of a tile: the track length of every routing layer in it
capacity = sum(tile * tile / pitch[layer] for layer in LAYERS)
ratio = [[value / capacity for value in row] for row in usage]

# PICTURE
# White is empty, yellow half the tracks in use, red every track.
def colour(value):
    value = min(value, 1.0)
    if value < 0.5:
        level = value / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (value - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)

scale = 4
raw = b""
for row in reversed(ratio):
    line = b"".join(bytes(colour(value)) * scale for value in row)
    raw += (b"\x00" + line) * scale

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

width, height = columns * scale, rows * scale
with open(png_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
flat = sorted(value for row in ratio for value in row)
print("%d wire segments, %d x %d tiles of %.1f um, track use mean %.1f%%, 99th percentile %.1f%%, max %.1f%%"
      % (wires, columns, rows, TILE_UM, 100 * sum(flat) / len(flat), 100 * flat[int(0.99 * len(flat))], 100 * flat[-1]))
