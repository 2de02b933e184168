import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

BIN_UM = 10.0
PIXELS_PER_BIN = 2


def die_area(def_file):
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                return [int(value) / units for value in found.groups()]
    sys.exit(f"ir_report: {def_file} has no DIEAREA")


def netlist_instances(netlist):
    """Instance names of the netlist, which holds only the cells with signal pins."""
    names = set()
    with open(netlist) as stream:
        for line in stream:
            found = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
            if found and not line.lstrip().startswith(("module", "input", "output", "wire", "inout")):
                names.add(found.group(1).replace("\\", ""))
    return names


def solver_report(log_file):
    """The lines of analyze_power_grid's own report, and its supply voltage."""
    lines, supply = [], None
    if not os.path.exists(log_file):
        return lines, supply
    with open(log_file) as stream:
        for line in stream:
            found = re.match(r"\s*(Supply voltage|Worstcase voltage|Average voltage|Average IR drop|"
                             r"Worstcase IR drop|Percentage drop)\s*:\s*(.*)", line)
            if found:
                lines.append(f"{found.group(1)}: {found.group(2).strip()}")
                if found.group(1) == "Supply voltage":
                    supply = float(found.group(2).split()[0])
    return lines, supply


# DROP MAP
# Blue is no drop and red the rail's worst; a bin holds the worst drop of
# the cell pins in it, and bins without a pin stay gray.
def color(share):
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 200)), (0.65, (230, 220, 60)), (1.0, (200, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def drop_map(path, die, points, worst):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / BIN_UM)
    lines = math.ceil((y1 - y0) / BIN_UM)
    bins = {}
    for x, y, drop in points:
        key = (min(int((x - x0) // BIN_UM), columns - 1), min(int((y - y0) // BIN_UM), lines - 1))
        bins[key] = max(bins.get(key, 0.0), drop)
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            drop = bins.get((column, line))
            pixel = (200, 200, 200) if drop is None else color(drop / worst if worst > 0 else 0.0)
            row.extend([pixel] * PIXELS_PER_BIN)
        rows.extend([row] * PIXELS_PER_BIN)
    # Color bar
    width = len(rows[0])
    bar = [color(i / (width - 1)) for i in range(width)]
    rows.extend([[(255, 255, 255)] * width] * 4)
    rows.extend([bar] * 16)
    write_png(path, rows)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_report.py IR_FOLDER DEF NETLIST LIMITS_TOML OUT_FOLDER")
    folder, def_file, netlist, limits_file, out_folder = sys.argv[1:]
    if not os.path.isdir(folder):
        print(f"ir_report: {folder} does not exist, so signoff's ir check has not run into it")
        return 1
    nets = sorted(name[: -len(".voltage.csv")] for name in os.listdir(folder) if name.endswith(".voltage.csv"))
    if not nets:
        print(f"ir_report: {folder} holds no NET.voltage.csv, so signoff's ir check has not written its results there")
        return 1
    with open(limits_file, "rb") as stream:
        limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
    die = die_area(def_file)
    cells = netlist_instances(netlist)
    os.makedirs(out_folder, exist_ok=True)

    results = []
    for net in nets:
        report, supply = solver_report(os.path.join(folder, f"{net}.log"))
        with open(os.path.join(folder, f"{net}.voltage.csv")) as stream:
            rows = list(csv.DictReader(stream))
        if not rows:
            print(f"ir_report: {net}.voltage.csv has no rows")
            return 1
        if supply is None:
            print(f"ir_report: {net}.log gives no supply voltage")
            return 1
        points = [(float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - supply)) for row in rows]
        # The worst drop counts at the cells that draw current, while the
        # map shows the fill cells' pins on the rails too.
        loads = [i for i, row in enumerate(rows) if row["Instance"].replace("\\", "") in cells]
        if not loads:
            print(f"ir_report: no pin of {net}.voltage.csv belongs to a cell of {netlist}")
            return 1
        index = max(loads, key=lambda i: points[i][2])
        worst = points[index][2]
        picture = os.path.join(out_folder, f"ir_{net}.png")
        drop_map(picture, die, points, worst)
        results.append((net, supply, worst, rows[index], len(loads), report, picture))

    # Ground drop counts against the core supply, as the rail's own voltage is 0.
    reference = max(result[1] for result in results)
    lines = [f"Static IR drop from {folder}, limit {limit}% of the supply per rail", ""]
    lines.append(f"{'rail':8s} {'supply V':>8s} {'worst mV':>9s} {'% supply':>9s}  {'x um':>8s} {'y um':>8s}  instance")
    failed = False
    for net, supply, worst, row, count, report, picture in results:
        share = 100 * worst / (supply or reference)
        failed |= share > limit
        lines.append(f"{net:8s} {supply:8.3f} {1e3 * worst:9.2f} {share:9.2f}  {float(row['X location']):8.1f} "
                     f"{float(row['Y location']):8.1f}  {row['Instance']}/{row['Terminal']} on {row['Layer']}")
    lines.append("")
    for net, supply, worst, row, count, report, picture in results:
        lines.append(f"{net}: {count} cell pins, drop map {os.path.basename(picture)} (gray: no pin, "
                     f"blue to red: 0 to {1e3 * worst:.2f} mV, in bins of {BIN_UM:g} um)")
        lines.extend(f"  {line}" for line in report)
    lines.append("")
    lines.append("Result: " + ("FAIL" if failed else "pass"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_folder, "ir_drop.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


sys.exit(main())
