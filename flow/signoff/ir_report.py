# ============================================================================
# ir_report.py        Virus power and static drop of one level
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib

SUPPLIES      = ("VDD", "VSS")
IR_SCALE      = 1.25
WORST_COUNT   = 10
MAP_WIDTH_PX  = 1000
BIN_PX        = 4
MARGIN_PX     = 12
LEGEND_PX     = 44
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
BENCH_FIGURES = ("bench_virus_window_start_ns", "bench_virus_window_end_ns", "bench_virus_blocks_per_cycle",
                 "bench_axi_beats_per_cycle")


class ReportError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read()


def search(pattern, text, path, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ReportError(f"{path} gives no {what}")
    return match


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path}: {what} '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{path}: {what} is {text}")
    return value


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"{path} has no '{key}'")
    for check in ("power", "ir"):
        if check not in report["checks"]:
            raise ReportError(f"{path} holds no {check} check")
        for key in ("status", "items", "figures", "notes"):
            if key not in report["checks"][check]:
                raise ReportError(f"{path}: the {check} check has no '{key}'")
    return report


def power_summary(report, path):
    check = report["checks"]["power"]
    figures = {}
    for name in POWER_FIGURES:
        if name not in check["figures"] or check["figures"][name].get("value") is None:
            raise ReportError(f"{path}: the power check gives no {name}")
        figures[name] = float(check["figures"][name]["value"])
    items = {item.get("name"): item.get("text", "") for item in check["items"]}
    if "total" not in items or "annotated" not in items:
        raise ReportError(f"{path}: the power check has no 'total' or 'annotated' item")
    total = re.match(r"\s*([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)\s*$", items["total"])
    if not total:
        raise ReportError(f"{path}: unread power item 'total': {items['total']}")
    bench = {}
    for name in BENCH_FIGURES:
        if name not in report["figures"]:
            raise ReportError(f"{path} gives no {name}")
        bench[name] = float(report["figures"][name])
    return {"status": check["status"], "figures": figures, "workload": total.group(2), "mode": total.group(3),
            "corner": total.group(4), "annotated": items["annotated"], "notes": list(check["notes"]),
            "bench": bench}


def ir_items(report, path):
    check = report["checks"]["ir"]
    items = {item.get("name"): item for item in check["items"]}
    drops = {}
    for net in SUPPLIES:
        item = items.get(f"drop/{net}")
        if item is None:
            raise ReportError(f"{path}: the ir check has no item drop/{net}")
        match = re.match(r"\s*([-+0-9.eE]+) % \(at most ([0-9.]+)\), ([-+0-9.eE]+) mV at (\S+) "
                         r"\(([-0-9.]+), ([-0-9.]+)\)\s*$", item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: unread ir item drop/{net}: {item.get('text')}")
        drops[net] = {"status": item.get("status"), "pct": float(match.group(1)), "limit": float(match.group(2)),
                      "mv": float(match.group(3)), "instance": plain(match.group(4)),
                      "x": float(match.group(5)), "y": float(match.group(6))}
    return {"status": check["status"], "drops": drops, "notes": list(check["notes"])}


# ----------------------------------------------------------------------------
# Run and commit
# ----------------------------------------------------------------------------

def git(repository, *arguments, data=None):
    result = subprocess.run(["git", "-C", repository, *arguments], input=data, capture_output=True)
    if result.returncode != 0:
        raise ReportError(f"git {' '.join(arguments[:2])} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


# The report holds no commit, so the commits are found whose tracked files
# equal every source the run hashed. Build products (build/) are left out.
def matching_commits(repository, inputs):
    sources = sorted(path for path in inputs if not path.startswith("build/"))
    if not sources:
        raise ReportError("the report hashes no source file")
    commits = git(repository, "rev-list", "HEAD").decode().split()
    trees = {}
    blobs = set()
    for commit in commits:
        listing = git(repository, "ls-tree", "-r", commit, "--", *sources).decode().splitlines()
        tree = {}
        for line in listing:
            fields, path = line.split("\t", 1)
            tree[path] = fields.split()[2]
        trees[commit] = tree
        blobs.update(tree.values())
    digests = {}
    if blobs:
        order = sorted(blobs)
        output = git(repository, "cat-file", "--batch", data="".join(f"{blob}\n" for blob in order).encode())
        position = 0
        for blob in order:
            end = output.index(b"\n", position)
            header = output[position:end].split()
            size = int(header[2])
            digests[blob] = hashlib.sha256(output[end + 1:end + 1 + size]).hexdigest()
            position = end + 1 + size + 1
    matches = []
    for commit in commits:
        tree = trees[commit]
        if all(path in tree and digests[tree[path]] == inputs[path] for path in sources):
            matches.append(commit)
    newest = commits[0]
    differing = [path for path in sources
                 if path not in trees[newest] or digests[trees[newest][path]] != inputs[path]]
    return sources, matches, differing


def run_row(path, run, level):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines()))
    for row in rows:
        if row.get("run") == run:
            if row.get("level") != level:
                raise ReportError(f"{path}: run {run} is of level {row.get('level')}, not {level}")
            return row
    raise ReportError(f"{path} has no row for run {run}")


def recorded_power(path, level):
    text = read_text(path)
    for row in csv.DictReader(text.splitlines()):
        if row.get("name") == level and row.get("figure") == "power_mw":
            return number(row.get("value", ""), path, f"{level} power_mw")
    return None


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def activity_source(folder):
    script = os.path.join(folder, "power", "power.tcl")
    annotate = search(r'^set ::so::annotate "([^"]+)"', read_text(script), script, "activity file").group(1)
    if os.path.basename(os.path.dirname(annotate)) != "activity":
        raise ReportError(f"{script} reads its activity from {annotate}, outside the run's activity folder")
    activity = os.path.join(folder, "activity", os.path.basename(annotate))
    if not os.path.isfile(activity):
        raise ReportError(f"{activity} is missing")
    entries = 0
    with open(activity) as handle:
        for line in handle:
            if line.startswith('set "::so::activity('):
                entries += 1
    if entries == 0:
        raise ReportError(f"{activity} sets no activity")

    command_path = os.path.join(folder, "activity", "run.log.cmd")
    command = read_text(command_path).strip()
    plusargs = [word for word in command.split() if word.startswith("+") and not word.startswith("+so_")]
    if not plusargs:
        raise ReportError(f"{command_path} gives no plusargs")

    log_path = os.path.join(folder, "activity", "run.log")
    log = read_text(log_path)
    summary = search(r"^SUMMARY (.+)$", log, log_path, "SUMMARY line").group(1)
    rate = search(r"virus: (\d+) cycles, ([0-9.]+) blocks and ([0-9.]+) AXI beats per cycle", log, log_path,
                  "virus rate line")
    window = [number(search(rf"^FIGURE virus_window_{edge}_ns (\S+)$", log, log_path,
                            f"virus_window_{edge}_ns").group(1), log_path, edge) for edge in ("start", "end")]
    search(r"^BENCH PASS$", log, log_path, "BENCH PASS")
    return {"file": activity, "entries": entries, "plusargs": " ".join(plusargs), "summary": summary,
            "cycles": int(rate.group(1)), "blocks": float(rate.group(2)), "beats": float(rate.group(3)),
            "window": window}


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        raise ReportError(f"{path} has no heading line")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path} line {line_number} unread: {line[:120]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise ReportError(f"{path} line {line_number} unread: {line[:120]}")
        instances[fields[0]] = (fields[1], values)
    if not instances:
        raise ReportError(f"{path} lists no instance")
    return instances


def solver_watts(folder, net):
    path = os.path.join(folder, "ir", f"{net}.tcl")
    line = search(r"^set ::so::watts \[list (.*)\]$", read_text(path), path, "instance power list").group(1)
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', line)
    if not pairs:
        raise ReportError(f"{path}: the instance power list is empty")
    return {plain(name): number(value, path, f"power of {name}") for name, value in pairs}


def macro_views(folder):
    views = []
    index = 0
    while os.path.isfile(os.path.join(folder, "power", f"macro{index}.lib")):
        path = os.path.join(folder, "power", f"macro{index}.lib")
        text = read_text(path)
        library = search(r"^library\s*\(\s*(\S+?)\s*\)", text, path, "library name").group(1)
        # A timing model that write_timing_model wrote (the bank's, at the
        # top) states a nominal voltage but names no operating conditions.
        found = re.search(r"operating_conditions\s*\(\s*(\S+?)\s*\)", text)
        conditions = found.group(1) if found else None
        voltage = search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, path, "nominal voltage").group(1)
        views.append((library, conditions, voltage))
        index += 1
    return views


def power_groups(instances, watts):
    groups = {}
    for name, (cell, values) in instances.items():
        key = "standard cells" if STANDARD_CELL.search(cell) else cell
        group = groups.setdefault(key, {"count": 0, "values": [0.0] * 4, "solver": 0.0})
        group["count"] += 1
        group["values"] = [a + b for a, b in zip(group["values"], values)]
        if key != "standard cells":
            if name not in watts:
                raise ReportError(f"the drop analysis was given no power for {name}")
            group["solver"] += watts[name]
    return groups


# ----------------------------------------------------------------------------
# Supply and voltages
# ----------------------------------------------------------------------------

def supply_volts(folder):
    volts = {}
    for net in SUPPLIES:
        script = os.path.join(folder, "ir", f"{net}.tcl")
        log = os.path.join(folder, "ir", f"{net}.log")
        setting = number(search(r'^set ::so::volts "([^"]+)"', read_text(script), script, "supply setting")
                         .group(1), script, "supply setting")
        text = read_text(log)
        search(r"^SCRIPT FINISHED$", text, log, "end of script")
        logged = number(search(r"^Supply voltage\s*:\s*(\S+) V", text, log, "supply voltage").group(1), log,
                        "supply voltage")
        volts[net] = (setting, logged)
    # The solver sets every power net to the setting and every ground net to 0
    setting = volts["VDD"][0]
    if abs(volts["VDD"][1] - setting) > 0.005 * setting or abs(volts["VSS"][1]) > 1e-9:
        raise ReportError(f"the logged supplies {volts['VDD'][1]} and {volts['VSS'][1]} V disagree with the "
                          f"setting {setting} V")
    return setting


def read_voltages(path, net, supply):
    heading = "Instance,Terminal,Layer,X location,Y location,Voltage"
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    nodes = []
    with open(path) as handle:
        if handle.readline().rstrip("\n") != heading:
            raise ReportError(f"{path} has no heading line")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(voltage)):
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path} line {line_number} unread: {line.strip()[:120]}")
            drop = supply - voltage if net == "VDD" else voltage
            nodes.append((drop, x, y, plain(fields[0])))
    if not nodes:
        raise ReportError(f"{path} holds no node")
    return nodes


def die_area(folder):
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", line)
            if match:
                points = [tuple(int(value) for value in point)
                          for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
                if units is None or len(points) != 2:
                    raise ReportError(f"{path}: unread die area: {line.strip()}")
                (x0, y0), (x1, y1) = points
                return x0 / units, y0 / units, x1 / units, y1 / units
            if line.startswith("COMPONENTS"):
                break
    raise ReportError(f"{path} gives no die area")


# ----------------------------------------------------------------------------
# Drop map picture
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def ramp(fraction):
    stops = ((0.0, (40, 40, 160)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)),
             (1.0, (210, 20, 20)))
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def draw_text(pixels, width, x, y, text, scale=2):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[(y + row * scale + dy) * width + x + column * scale + dx] = (0, 0, 0)
        x += 6 * scale


def text_width(text, scale=2):
    return len(text) * 6 * scale


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for red, green, blue in pixels[row * width:(row + 1) * width]:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, net, nodes, die, worst_mv):
    x0, y0, x1, y1 = die
    map_width = MAP_WIDTH_PX
    map_height = max(BIN_PX, round(map_width * (y1 - y0) / (x1 - x0) / BIN_PX) * BIN_PX)
    columns, rows = map_width // BIN_PX, map_height // BIN_PX
    worst = [[None] * columns for _ in range(rows)]
    for drop, x, y, name in nodes:
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            raise ReportError(f"{net} node of {name} at ({x}, {y}) lies outside the die")
        column = min(columns - 1, int((x - x0) / (x1 - x0) * columns))
        row = min(rows - 1, int((y1 - y) / (y1 - y0) * rows))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    width = map_width + 2 * MARGIN_PX
    height = map_height + 2 * MARGIN_PX + LEGEND_PX
    pixels = [(255, 255, 255)] * (width * height)
    scale_v = worst_mv / 1000.0
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            colour = (225, 225, 225) if value is None else ramp(value / scale_v if scale_v > 0 else 0.0)
            for dy in range(BIN_PX):
                start = (MARGIN_PX + row * BIN_PX + dy) * width + MARGIN_PX + column * BIN_PX
                pixels[start:start + BIN_PX] = [colour] * BIN_PX

    # Die outline
    for x in range(MARGIN_PX - 1, MARGIN_PX + map_width + 1):
        pixels[(MARGIN_PX - 1) * width + x] = (0, 0, 0)
        pixels[(MARGIN_PX + map_height) * width + x] = (0, 0, 0)
    for y in range(MARGIN_PX - 1, MARGIN_PX + map_height + 1):
        pixels[y * width + MARGIN_PX - 1] = (0, 0, 0)
        pixels[y * width + MARGIN_PX + map_width] = (0, 0, 0)

    # Legend bar
    bar_top = MARGIN_PX + map_height + 10
    bar_left = MARGIN_PX + text_width(net + " ")
    bar_width = 400
    draw_text(pixels, width, MARGIN_PX, bar_top, net)
    for x in range(bar_width):
        colour = ramp(x / (bar_width - 1))
        for y in range(bar_top, bar_top + 12):
            pixels[y * width + bar_left + x] = colour
    for fraction in (0.0, 0.5, 1.0):
        label = f"{fraction * worst_mv:.2f}" + (" mV" if fraction == 1.0 else "")
        tick = bar_left + round(fraction * (bar_width - 1))
        for y in range(bar_top + 12, bar_top + 16):
            pixels[y * width + tick] = (0, 0, 0)
        left = min(max(tick - text_width(label.split()[0]) // 2, 0), width - text_width(label))
        draw_text(pixels, width, left, bar_top + 18, label)
    write_png(path, width, height, pixels)
    return width, height


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def table(heading, rows):
    cells = [heading] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(heading))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def title(text, character):
    return [text, character * len(text), ""]


def sentence(note):
    note = note.strip()
    return note[0].upper() + note[1:] + ("" if note.endswith(".") else ".")


def literal(name):
    return f"``{name}``"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("stc_bank", "stc_top"))
    parser.add_argument("--folder", help="sign-off run folder (default build/signoff/LEVEL)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="the run's name in runs/runs.csv")
    parser.add_argument("--repository", default=root)
    parser.add_argument("--voltage", action="append", default=[], metavar="NET=FILE",
                        help="read a net's node voltages from FILE in place of the run's")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder or os.path.join(root, "build", "signoff", level)

    # Inputs
    report_path = os.path.join(folder, "report.json")
    report = read_report(report_path)
    if report["name"] != level:
        raise ReportError(f"{report_path} is of {report['name']}, not {level}")
    power = power_summary(report, report_path)
    ir = ir_items(report, report_path)
    activity = activity_source(folder)
    supply = supply_volts(folder)
    die = die_area(folder)
    instances = read_instances(folder)
    watts = solver_watts(folder, "VDD")
    groups = power_groups(instances, watts)
    views = macro_views(folder)
    voltage_files = {net: os.path.join(folder, "ir", f"{net}.voltage.csv") for net in SUPPLIES}
    for entry in arguments.voltage:
        net, _, path = entry.partition("=")
        if net not in SUPPLIES or not path:
            raise ReportError(f"--voltage {entry}: expected VDD=FILE or VSS=FILE")
        voltage_files[net] = path
    nodes = {net: read_voltages(voltage_files[net], net, supply) for net in SUPPLIES}

    sources, commits, differing = matching_commits(arguments.repository, report["inputs"])
    runs_csv = os.path.join(arguments.repository, "runs", "runs.csv")
    row = run_row(runs_csv, arguments.run, level) if arguments.run else None
    recorded = recorded_power(os.path.join(arguments.repository, "runs", "signoff.csv"), level)

    # Worst instances
    worst = {}
    for net in SUPPLIES:
        by_instance = {}
        for drop, x, y, name in nodes[net]:
            if name not in by_instance or drop > by_instance[name][0]:
                by_instance[name] = (drop, x, y)
        worst[net] = sorted(by_instance.items(), key=lambda entry: -entry[1][0])[:WORST_COUNT]

    blocks = sorted(name for name, (cell, _) in instances.items()
                    if not STANDARD_CELL.search(cell) and not cell.startswith("fakeram"))
    block_nodes = {net: sum(1 for _, _, _, name in nodes[net] if any(name.startswith(block + "/")
                                                                    for block in blocks))
                   for net in SUPPLIES} if blocks else {}

    # Pictures
    os.makedirs(arguments.out, exist_ok=True)
    pictures = {}
    for net in SUPPLIES:
        path = os.path.join(arguments.out, f"{level}_ir_{net}.png")
        pictures[net] = (path,) + drop_map(path, net, nodes[net], die, ir["drops"][net]["mv"])

    # Report text
    figures = power["figures"]
    bench = power["bench"]
    window_ns = bench["bench_virus_window_end_ns"] - bench["bench_virus_window_start_ns"]
    lines = [".. Written by make ir-report (flow/signoff/ir_report.py) from the level's sign-off run;",
             ".. not edited by hand.", ""]
    lines += title(f"{level} virus power and static IR drop", "=")

    lines += title("1 Run", "-")
    lines.append(f"The figures are those of the sign-off run of ``{report['name']}`` in ``{folder}`` "
                 f"(verdict {report['verdict']}, power check {power['status']}, ir check {ir['status']}). "
                 f"The run's report holds no commit, so the commit is found from the {len(sources)} source "
                 f"files whose hashes the report holds.")
    if commits:
        lines.append(f"Those sources equal the files of {len(commits)} commits of the history, the newest "
                     f"{commits[0][:7]} and the oldest {commits[-1][:7]}." if len(commits) > 1 else
                     f"Those sources equal the files of commit {commits[0][:7]} alone.")
    else:
        lines.append("No commit of the history holds all of those sources, so the run was made on an uncommitted "
                     f"tree. Against the newest commit the run's copies of {len(differing)} files differ: "
                     + ", ".join(literal(path) for path in differing) + ".")
    if row:
        stated = re.match(r"\s*([0-9a-f]{7,40})\b", row.get("commit") or "")
        among = stated and any(commit.startswith(stated.group(1)) for commit in commits)
        lines.append(f"The run is ``{row['run']}`` of the run table, which gives its commit as "
                     f"{row.get('commit') or 'nothing'}"
                     + (", one of those commits." if among else ", which is not one of those commits."))
    else:
        lines.append("No run of the run table was named for it.")
    if recorded is None:
        lines.append(f"The recorded sign-off figures hold no power of ``{level}``.")
    else:
        lines.append(f"The recorded sign-off figures give {recorded:.2f} mW for ``{level}``, "
                     f"against {figures['power_mw']:.2f} mW in this run.")
    lines.append("")

    lines += title("2 Activity", "-")
    lines.append(f"The power check annotated its activity from ``{activity['file']}``, which sets "
                 f"{activity['entries']:,} pins and ports, written by the bench run "
                 f"``{activity['plusargs']}`` on the final netlist ({power['annotated']} annotated).")
    lines.append(f"That run measured {activity['blocks']} blocks and {activity['beats']} AXI beats per cycle over "
                 f"{activity['cycles']:,} cycles of its virus window, {activity['window'][0]:,} to "
                 f"{activity['window'][1]:,} ns. Its summary line reads ``{activity['summary']}``.")
    lines.append(f"The power check reports a workload of {figures['workload_ns']:,.1f} ns on the run "
                 f"{power['workload']}, mode {power['mode']}, corner {power['corner']}, against a virus window of "
                 f"{window_ns:,.1f} ns.")
    if abs(figures["workload_ns"] - window_ns) > 0.01 * window_ns:
        lines.append("The activity is therefore averaged over more than the virus window.")
    lines.append("")

    lines += title("3 Power", "-")
    lines.append("The power of the level, as the power check reports it, is listed below.")
    lines.append("")
    lines += table(["Component", "Power (mW)"], [
        ["total", f"{figures['power_mw']:.2f}"],
        ["internal", f"{figures['internal_power_mw']:.2f}"],
        ["switching", f"{figures['switching_power_mw']:.2f}"],
        ["leakage", f"{figures['leakage_power_mw']:.2f}"],
        ["clock", f"{figures['clock_power_mw']:.2f}"],
        ["sequential", f"{figures['sequential_power_mw']:.2f}"],
        ["combinational", f"{figures['combinational_power_mw']:.2f}"],
        ["macros", f"{figures['macro_power_mw']:.2f}"],
        ["pads", f"{figures['pad_power_mw']:.2f}"],
    ])
    lines.append("")
    lines.append("The instance table of the power check splits as follows. The last column is the power that "
                 "the drop analysis was given for each group of macros, which adds the configured figure of "
                 "each macro to its Liberty power.")
    lines.append("")
    rows = []
    for key in ["standard cells"] + sorted(key for key in groups if key != "standard cells"):
        if key not in groups:
            continue
        group = groups[key]
        values = [1000.0 * value for value in group["values"]]
        rows.append([key if key == "standard cells" else literal(key), f"{group['count']:,}"]
                    + [f"{value:.2f}" for value in values]
                    + ["" if key == "standard cells" else f"{1000.0 * group['solver']:.2f}"])
    lines += table(["Group", "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                    "For IR (mW)"], rows)
    lines.append("")

    lines += title("4 Static IR drop", "-")
    lines.append(f"The supply is {supply:g} V, the setting that the drop analysis gave every power net. The "
                 f"analysis is static and linear in the currents, so the drop at {IR_SCALE} times the virus "
                 f"power is {IR_SCALE} times the drop at virus power.")
    lines.append("")
    rows = []
    for net in SUPPLIES:
        drop = ir["drops"][net]
        rows.append([net, f"{drop['pct']:.3f}", f"{drop['mv']:.2f}", f"{IR_SCALE * drop['pct']:.3f}",
                     f"{IR_SCALE * drop['mv']:.2f}", f"{drop['limit']:g}", literal(drop["instance"]),
                     f"({drop['x']:.2f}, {drop['y']:.2f})"])
    lines.append("The worst drops, as the ir check reports them, are listed below with the level's limit at "
                 "virus power.")
    lines.append("")
    lines += table(["Net", "Drop (%)", "Drop (mV)", f"{IR_SCALE} x (%)", f"{IR_SCALE} x (mV)", "Limit (%)",
                    "Worst instance", "At (um)"], rows)
    lines.append("")
    for net in SUPPLIES:
        lines.append(f"The ten instances of the largest drop on {net} are listed below, from "
                     f"``{voltage_files[net]}`` ({len(nodes[net]):,} nodes).")
        lines.append("")
        rows = []
        for name, (drop, x, y) in worst[net]:
            cell = instances[name][0] if name in instances else "(not in the instance table)"
            rows.append([literal(name), literal(cell), f"{1000.0 * drop:.2f}", f"{1000.0 * IR_SCALE * drop:.2f}",
                         f"({x:.2f}, {y:.2f})"])
        lines += table(["Instance", "Cell", "Drop (mV)", f"{IR_SCALE} x (mV)", "At (um)"], rows)
        lines.append("")
        path, width, height = pictures[net]
        lines.append(f"The drop map of {net} shows the worst drop of each {BIN_PX}-pixel bin over the die, "
                     f"{die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, on a scale from 0 to "
                     f"{ir['drops'][net]['mv']:.2f} mV at virus power. Grey bins hold no node.")
        lines.append("")
        lines.append(f".. image:: {os.path.basename(path)}")
        lines.append(f"   :width: {width}")
        lines.append("")

    lines += title("5 Basis of the figures", "-")
    lines.append("The figures rest on the following, as the run states them.")
    lines.append("")
    for note in power["notes"] + ir["notes"]:
        lines.append(f"- {sentence(note)}")
    for library, conditions, voltage in views:
        stated = f"operating conditions ``{conditions}``" if conditions else "no operating conditions named"
        lines.append(f"- The power check read one Liberty view of ``{library}``, {stated}, at {voltage} V.")
    for key, group in sorted(groups.items()):
        if key == "standard cells":
            continue
        added = 1000.0 * (group["solver"] - group["values"][3]) / group["count"]
        source = "the specification's figure of the configuration" if key.startswith("fakeram") else \
            "the configured figure, by default the block's own sign-off run"
        lines.append(f"- Each ``{key}`` carries {added:.2f} mW beyond its Liberty power in the drop analysis, "
                     f"from {source}.")
    if blocks:
        counts = ", ".join(f"{block_nodes[net]:,} on {net}" for net in SUPPLIES)
        lines.append(f"- The hardened blocks ({', '.join(literal(block) for block in blocks)}) are single "
                     f"instances of the level's netlist, and the solved grids hold nodes of their own cells: "
                     f"{counts}.")
    lines.append("- Power and drop that rest on an SRAM model with a typical view alone, or on an abstract, "
                 "are estimates.")
    lines.append("")

    text_path = os.path.join(arguments.out, f"{level}_ir.rst")
    with open(text_path, "w") as handle:
        handle.write("\n".join(lines))

    print(f"{level}: run {folder}, commit {commits[0][:7] if commits else 'none (uncommitted tree)'}")
    print(f"{level}: power {figures['power_mw']:.2f} mW (macros {figures['macro_power_mw']:.2f} mW), "
          f"workload {figures['workload_ns']:.1f} ns, virus window {window_ns:.1f} ns, supply {supply:g} V")
    for net in SUPPLIES:
        drop = ir["drops"][net]
        print(f"{level}: {net} {drop['pct']:.3f}% {drop['mv']:.2f} mV at {drop['instance']}, "
              f"{IR_SCALE} x {IR_SCALE * drop['pct']:.3f}% {IR_SCALE * drop['mv']:.2f} mV (limit {drop['limit']:g}%)")
    print(f"{level}: wrote {text_path} and {', '.join(pictures[net][0] for net in SUPPLIES)}")


try:
    main()
except (ReportError, OSError) as error:
    sys.exit(f"ir_report.py: {error}")
