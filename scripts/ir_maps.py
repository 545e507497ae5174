#!/usr/bin/python3
# ==============================================================================
# ir_maps.py                    static IR drop maps of the supply nets
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
import tomllib

VOLTAGE_HEADER = ("instance", "terminal", "layer", "x", "y", "voltage")
LOG_FIELDS = ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop", "Total power")
SWAPPED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_file(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{path}: {what} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise InputError(f"{path}: {what} is empty")
    return text


# ------------------------------------------------------------------------------
# Analysis output
# ------------------------------------------------------------------------------

def read_voltages(path):
    """Pin voltages as lists of instance names, x, y and volts."""
    text = read_file(path, "voltage file")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no line end, so the file is cut short")
    lines = text.split("\n")[:-1]

    header = [field.strip().lower() for field in lines[0].split(",")]
    if len(header) != len(VOLTAGE_HEADER) or not all(
            field.startswith(name) for field, name in zip(header, VOLTAGE_HEADER)):
        raise InputError(f"{path}:1: header '{lines[0][:60]}' is not "
                         "Instance,Terminal,Layer,X,Y,Voltage")

    names, xs, ys, volts = [], [], [], []
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        where = f"{path}:{index}"
        if len(fields) != len(VOLTAGE_HEADER):
            raise InputError(f"{where}: {len(fields)} fields where 6 are expected")
        names.append(fields[0])
        xs.append(number(fields[3], where))
        ys.append(number(fields[4], where))
        volts.append(number(fields[5], where))
    if not volts:
        raise InputError(f"{path}: header only, no pin voltages")
    return names, xs, ys, volts


def read_log(path, net):
    """Supply voltage, worst drop and percentage that the analysis reported."""
    text = read_file(path, "analysis log")
    report = re.search(r"^#+ IR report #+\n(.*?)^#+$", text, re.MULTILINE | re.DOTALL)
    if not report:
        raise InputError(f"{path}: no IR report section")

    start = text[:report.start(1)].count("\n") + 1
    fields = {}
    for offset, line in enumerate(report.group(1).splitlines()):
        match = re.fullmatch(r"\s*([A-Za-z][A-Za-z ]*?)\s*:\s*(\S+)(?:\s+(\S+))?\s*", line)
        if not match:
            raise InputError(f"{path}:{start + offset}: cannot read '{line[:60]}'")
        fields[match.group(1)] = (match.group(2), start + offset)

    for name in LOG_FIELDS:
        if name not in fields:
            raise InputError(f"{path}: the IR report has no '{name}' line")
    if fields["Net"][0] != net:
        raise InputError(f"{path}:{fields['Net'][1]}: report of net {fields['Net'][0]}, not {net}")

    values = {}
    for name in LOG_FIELDS[1:]:
        value, line = fields[name]
        values[name] = number(value, f"{path}:{line}")
    return values


def read_run_name(path):
    """Name of the sign-off configuration that the run judged."""
    text = read_file(path, "sign-off report")
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not readable as JSON ({error})")
    name = report.get("name") if isinstance(report, dict) else None
    if not isinstance(name, str) or not name:
        raise InputError(f"{path}: the report names no configuration")
    return name


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_lef_blocks(paths):
    """Size of every macro of class BLOCK in the LEF files."""
    sizes = {}
    for path in paths:
        text = read_file(path, "LEF file")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text,
                                 re.MULTILINE | re.DOTALL):
            body = match.group(2)
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.MULTILINE):
                continue
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
            if not size:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (number(size.group(1), path), number(size.group(2), path))
    if not sizes:
        raise InputError("no LEF file given by --lef holds a macro of class BLOCK")
    return sizes


def read_def(path, sizes):
    """Die box and the placed box of every macro, in um."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: DEF is missing")

    # Only the header and COMPONENTS are read, which end long before the nets.
    scale = None
    die = None
    statements = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        inside = False
        pending = ""
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    statements.append(statement)
                continue
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            area = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                            line)
            if units:
                scale = float(units.group(1))
            elif area:
                die = [int(value) for value in area.groups()]
            elif line.startswith("COMPONENTS"):
                inside = True
    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    if not inside:
        raise InputError(f"{path}: no COMPONENTS section")

    macros = []
    for statement in statements:
        component = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not component or component.group(2) not in sizes:
            continue
        name, master = component.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise InputError(f"{path}: macro {name} is not placed")
        width, height = sizes[master]
        if place.group(3) in SWAPPED:
            width, height = height, width
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        macros.append((name, x, y, width, height))
    if not macros:
        raise InputError(f"{path}: no instance of a macro in the LEF files")
    return tuple(value / scale for value in die), macros


def read_sources(path):
    """Feed points of each net from the [power] table."""
    text = read_file(path, "power sources")
    try:
        table = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    sources = table.get("power", {}).get("sources", {})
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries:
            if len(entry) != 3 or not all(isinstance(value, (int, float)) for value in entry[1:]):
                raise InputError(f"{path}: source {entry} of {net} is not [layer, x, y]")
            points[net].append((float(entry[1]), float(entry[2])))
    return points


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def macro_label(name):
    """Short name of a macro without its lane, such as 'enc_hist lo'."""
    levels = [level.removeprefix("u_") for level in re.split(r"[./]", name)][1:]
    return " ".join(level.removeprefix("bank_") for level in levels if level != "ram")


def draw_map(path, net, drops_mv, xs, ys, die, macros, feeds, worst, scale_top_mv,
             corner_volts, bin_um, width_px, grade):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    from matplotlib.colors import BoundaryNorm
    from matplotlib.patches import Rectangle
    import numpy

    # Worst drop in each bin
    x_min, y_min, x_max, y_max = die
    columns = max(1, math.ceil((x_max - x_min) / bin_um))
    rows = max(1, math.ceil((y_max - y_min) / bin_um))
    grid = numpy.full((rows, columns), -numpy.inf)
    column = numpy.clip(((numpy.asarray(xs) - x_min) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((numpy.asarray(ys) - y_min) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), numpy.asarray(drops_mv))
    grid[numpy.isinf(grid)] = numpy.nan

    # Colour steps of 1 mV, and the limit at full load marked on the bar
    top = max(scale_top_mv, worst[0])
    levels = numpy.arange(0.0, math.ceil(top) + 1.0)
    colours = matplotlib.colormaps["inferno_r"].resampled(len(levels) - 1).copy()
    colours.set_bad("white")
    norm = BoundaryNorm(levels, colours.N)

    height_in = width_px / 100.0 * (y_max - y_min) / (x_max - x_min) + 1.3
    figure, axes = pyplot.subplots(figsize=(width_px / 100.0, height_in), dpi=100)
    image = axes.imshow(grid, origin="lower", extent=(x_min, x_min + columns * bin_um,
                        y_min, y_min + rows * bin_um), cmap=colours, norm=norm,
                        interpolation="nearest")

    # Die and macros
    axes.add_patch(Rectangle((x_min, y_min), x_max - x_min, y_max - y_min,
                             fill=False, edgecolor="black", linewidth=1.5))
    for index, (name, x, y, width, height) in enumerate(macros):
        axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="tab:blue",
                                 linewidth=1.0, label="macros" if index == 0 else None))
        axes.text(x + width / 2, y + height / 2, macro_label(name), rotation=90, ha="center", va="center",
                  fontsize=7, color="tab:blue")

    # Feed points and worst pin
    axes.plot([point[0] for point in feeds], [point[1] for point in feeds], linestyle="none",
              marker="s", markersize=2.5, color="tab:green", label=f"{net} feed points")
    worst_mv, worst_x, worst_y, _ = worst
    axes.plot([worst_x], [worst_y], linestyle="none", marker="o", markersize=9,
              markerfacecolor="none", markeredgecolor="tab:cyan", markeredgewidth=2,
              label="worst pin")
    label_x = worst_x - 5 if worst_x > (x_min + x_max) / 2 else worst_x + 5
    axes.annotate(f"{worst_mv:.1f} mV\n{100 * worst_mv / (1000 * corner_volts):.2f}%",
                  (worst_x, worst_y), xytext=(label_x, worst_y - 14),
                  ha="right" if label_x < worst_x else "left", fontsize=9,
                  bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.9})

    axes.set_xlim(x_min, x_max)
    axes.set_ylim(y_min, y_max)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    load = f"full load of the {grade}" if grade else "full load"
    axes.set_title(f"{net} static drop at {load}, worst pin of each {bin_um:g} um bin", fontsize=10)
    axes.plot([], [], color="tab:cyan", linewidth=2,
              label=f"limit at full load ({100 * scale_top_mv / (1000 * corner_volts):.2f}%)")
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.14), ncol=4, fontsize=8, frameon=False)

    bar = figure.colorbar(image, ax=axes, fraction=0.04, pad=0.09, shrink=0.8,
                          ticks=levels[::2])
    bar.set_label("drop (mV)")
    bar.ax.axhline(scale_top_mv, color="tab:cyan", linewidth=2)
    percent = bar.ax.secondary_yaxis("left", functions=(
        lambda millivolts: 100 * millivolts / (1000 * corner_volts),
        lambda share: share * 10 * corner_volts))
    percent.set_ylabel(f"% of {corner_volts:g} V")

    figure.savefig(path, dpi=100, bbox_inches="tight", pil_kwargs={"optimize": True})
    pyplot.close(figure)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Maps and summary of the static IR drop of each supply net")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv and NET.log of each net")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", action="append", default=[], required=True, help="LEF files with the macros")
    parser.add_argument("--sources", required=True, help="TOML file with [power] sources.NET")
    parser.add_argument("--run-report", help="report.json of the sign-off run, whose name must be --run-name")
    parser.add_argument("--run-name", help="name of the sign-off configuration of the speed grade")
    parser.add_argument("--grade", default="", help="speed grade for the titles, such as '1.2 GHz grade'")
    parser.add_argument("--net", action="append", default=[], help="supply net (default: VDD and VSS)")
    parser.add_argument("--png-dir", required=True, help="folder of the maps, ir_NET.png")
    parser.add_argument("--summary", help="file to write the summary to, besides standard output")
    parser.add_argument("--corner-volts", type=float, default=0.63, help="supply of the design corner, V")
    parser.add_argument("--load-scale", type=float, default=1.25, help="multiple of full-load power of the limit")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit at that load, percent of the corner")
    parser.add_argument("--bin", type=float, default=1.0, help="side of a map bin, um")
    parser.add_argument("--width", type=int, default=900, help="width of a map in pixels")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]
    if (args.run_report is None) != (args.run_name is None):
        parser.error("--run-report and --run-name go together")

    try:
        import matplotlib  # noqa: F401
        import numpy  # noqa: F401
    except ImportError as error:
        print(f"ir_maps: {error.name} is missing (Debian packages python3-matplotlib and python3-numpy)",
              file=sys.stderr)
        return 2

    # Every input is read before anything is drawn.
    try:
        if args.run_report:
            name = read_run_name(args.run_report)
            if name != args.run_name:
                raise InputError(f"{args.run_report}: the run judged {name}, not {args.run_name}")
        results = {}
        for net in nets:
            log = read_log(os.path.join(args.ir_dir, f"{net}.log"), net)
            names, xs, ys, volts = read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"))
            results[net] = (log, names, xs, ys, volts)
        sizes = read_lef_blocks(args.lef)
        die, macros = read_def(args.def_file, sizes)
        sources = read_sources(args.sources)
        for net in nets:
            if not sources.get(net):
                raise InputError(f"{args.sources}: no sources.{net}")
        check_volts = max(results[net][0]["Supply voltage"] for net in nets)
        if check_volts <= 0:
            raise InputError(f"{args.ir_dir}: no net of those read has a supply voltage above 0")
    except InputError as error:
        print(f"ir_maps: {error}", file=sys.stderr)
        return 2

    # Drops, and every pin inside the die of the DEF
    x_min, y_min, x_max, y_max = die
    summary = {}
    for net in nets:
        log, names, xs, ys, volts = results[net]
        supply = log["Supply voltage"]
        if supply > 0:
            drops = [1000 * (supply - volt) for volt in volts]
        else:
            drops = [1000 * (volt - supply) for volt in volts]
        for name, x, y in zip(names, xs, ys):
            if not (x_min - 0.5 <= x <= x_max + 0.5 and y_min - 0.5 <= y <= y_max + 0.5):
                print(f"ir_maps: {net}: pin of {name} at ({x}, {y}) lies outside the die of "
                      f"{args.def_file}, so the layout is not the analysed one", file=sys.stderr)
                return 2
        index = max(range(len(drops)), key=drops.__getitem__)
        worst = (drops[index], xs[index], ys[index], names[index])
        nearest = min(math.hypot(worst[1] - x, worst[2] - y) for x, y in sources[net])
        summary[net] = (supply, worst, nearest, log, len(drops), drops)

    # Maps
    os.makedirs(args.png_dir, exist_ok=True)
    scale_top_mv = 1000 * args.corner_volts * args.limit_pct / 100 / args.load_scale
    for net in nets:
        worst, drops = summary[net][1], summary[net][5]
        path = os.path.join(args.png_dir, f"ir_{net.lower()}.png")
        draw_map(path, net, drops, results[net][2], results[net][3], die, macros, sources[net], worst,
                 scale_top_mv, args.corner_volts, args.bin, args.width, args.grade)

    # Summary
    corner_mv = 1000 * args.corner_volts
    check_mv = 1000 * check_volts
    corner_head = f"% {args.corner_volts:g} V"
    check_head = f"% {check_volts:g} V"
    powers = ", ".join(f"{net} {1000 * summary[net][3]['Total power']:.1f} mW" for net in nets)
    scaled_powers = ", ".join(f"{net} {1000 * args.load_scale * summary[net][3]['Total power']:.1f} mW"
                              for net in nets)
    lines = [
        f"Static IR drop from {args.ir_dir}" + (f", {args.grade}" if args.grade else ""),
        f"Supply of the analysis {check_volts:.3f} V, design corner {args.corner_volts:.3f} V, "
        f"limit {args.limit_pct:g}% of the corner at {args.load_scale:g} times full load",
        f"Power of the analysis at full load: {powers}",
        f"Power at {args.load_scale:g} times full load: {scaled_powers}",
        "",
        f"{'Net':<5} {'Pins':>7} {'Full load':>10} {corner_head:>9} {check_head:>9} "
        f"{f'x {args.load_scale:g}':>10} {corner_head:>9} {check_head:>9} {'Log %':>6}  Worst pin",
    ]
    for net in nets:
        supply, worst, nearest, log, count, _ = summary[net]
        drop, x, y, name = worst
        scaled = drop * args.load_scale
        lines.append(
            f"{net:<5} {count:>7} {drop:>7.2f} mV {100 * drop / corner_mv:>8.2f}% {100 * drop / check_mv:>8.2f}% "
            f"{scaled:>7.2f} mV {100 * scaled / corner_mv:>8.2f}% {100 * scaled / check_mv:>8.2f}% "
            f"{log['Percentage drop']:>5.2f}%  ({x:.2f}, {y:.2f}) {name}, {nearest:.1f} um from a feed point")
    lines.append("")
    lines += [f"Map of {net}: {os.path.join(args.png_dir, f'ir_{net.lower()}.png')}" for net in nets]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
