"""A small static IR drop map of one rail, from a voltage file with one row for each node.

Reads the columns x, y and voltage (by those names, or OpenROAD's "X location", "Y location" and
"Voltage"), bins the nodes into squares of BIN_UM, colours each square by its worst drop from blue (none)
to red (the rail's worst), and writes a PNG with the colour bar below the map. It fails on a missing
column, an unparsed row or an empty file. It computes nothing that sign-off judges: the drop figures are
the voltage file's own.
"""
import csv
import struct
import sys
import zlib

# usage: ir_map.py VOLTAGE_CSV NET SUPPLY_VOLTS OUT_PNG [BIN_UM]; a ground net (VSS) drops upward from 0 V
voltage_csv, net, nominal, image = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
supply = 0.0 if net.startswith("VSS") else nominal
bin_um = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0
scale = 2


def column(header, *names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    sys.exit(f"FAIL {voltage_csv}: no column {' or '.join(names)} in {header}")


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


with open(voltage_csv) as file:
    reader = csv.reader(file)
    header = next(reader, None)
    if not header:
        sys.exit(f"FAIL {voltage_csv} is empty")
    x_col = column(header, "x", "x_um", "x (um)", "x location")
    y_col = column(header, "y", "y_um", "y (um)", "y location")
    v_col = column(header, "voltage", "v", "volts", "voltage (v)")
    points = []
    for line, row in enumerate(reader, start=2):
        try:
            points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            sys.exit(f"FAIL {voltage_csv}:{line}: unparsed row {row}")
if not points:
    sys.exit(f"FAIL {voltage_csv} has no points")

# drop from the supply: VSS rises above 0, the others fall below the supply
drops = [(x, y, v if supply == 0 else supply - v) for x, y, v in points]
worst = max(drop for _, _, drop in drops)
x_max = max(x for x, _, _ in drops)
y_max = max(y for _, y, _ in drops)
columns = int(x_max / bin_um) + 1
rows = int(y_max / bin_um) + 1
grid = [[None] * columns for _ in range(rows)]
for x, y, drop in drops:
    i, j = int(y / bin_um), int(x / bin_um)
    if grid[i][j] is None or drop > grid[i][j]:
        grid[i][j] = drop

bar = 12
height = rows * scale + bar
width = columns * scale
pixels = []
for i in reversed(range(rows)):
    line = []
    for j in range(columns):
        value = grid[i][j]
        rgb = (235, 235, 235) if value is None else colour(value / worst if worst > 0 else 0.0)
        line.extend(rgb * scale)
    pixels.extend([line] * scale)
scale_row = []
for j in range(width):
    scale_row.extend(colour(j / max(1, width - 1)))
pixels.extend([scale_row] * bar)
write_png(image, width, height, pixels)
print(f"{net}: {len(points)} points, worst drop {1000 * worst:.2f} mV ({100 * worst / nominal:.2f}% of {nominal} V), "
      f"map {columns} x {rows} bins of {bin_um} um, colour scale 0 to {1000 * worst:.2f} mV, written to {image}")
