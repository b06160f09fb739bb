#!/usr/bin/env python3
# Integration figures
# Generates the figure tables of the integration notes from a sign-off run.
import argparse
import fnmatch
import json
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
CLOCKS = ("clk", "lite_clk")
STRAP_LAYER = "TopMetal1"
PIN_GROUPS = (
    ("s_axis_pix_*", "corner_*"),
    ("m_axis_mod_*",),
    ("clk", "lite_clk", "rst_n", "lite_rst_n", "s_axil_*", "irq"),
    ("scan_en", "test_mode", "scan_in*", "scan_out*"),
)
SOUTH_CLOCK_PINS = ("clk", "lite_clk", "rst_n", "lite_rst_n")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)\b(.*)")


def fail(message):
    sys.stderr.write(f"integration_figures: {message}\n")
    sys.exit(1)


def progress(message):
    sys.stderr.write(f"integration_figures: {message}\n")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return "\n".join(lines)


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def um(value, digits=1):
    return f"{value:,.{digits}f}"


def leading_number(text, what):
    match = re.match(r"\s*(-?[\d.]+)", text)
    if not match:
        fail(f"no number at the start of {what}: '{text}'")
    return float(match.group(1))


def at_most(text, what):
    match = re.search(r"\(at most ([\d.]+)\)", text)
    if not match:
        fail(f"no limit in {what}: '{text}'")
    return float(match.group(1))


# Read the sign-off report
def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the sign-off figures cannot be read")
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "name", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def figure(report, key):
    value = report["figures"].get(key)
    if value is None:
        fail(f"report.json has no figure {key}")
    return value


def check_items(report, check):
    if check not in report["checks"]:
        fail(f"report.json has no check '{check}'")
    return {item["name"]: item for item in report["checks"][check].get("items", [])}


def item_text(report, check, name):
    items = check_items(report, check)
    if name not in items:
        fail(f"report.json's check '{check}' has no item '{name}'")
    return items[name]["text"]


# Split a DEF section into its statements
def statements(lines):
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def pin_centre(tokens, dbu):
    layer = None
    box = None
    place = None
    for index, token in enumerate(tokens):
        if token == "LAYER" and layer is None:
            layer = tokens[index + 1]
            numbers = [int(value) for value in tokens[index + 2:index + 14] if re.fullmatch(r"-?\d+", value)]
            box = numbers[:4]
        elif token in ("PLACED", "FIXED", "COVER") and place is None:
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    if layer is None or place is None or len(box) < 4:
        return None
    offset_x = (box[0] + box[2]) / 2
    offset_y = (box[1] + box[3]) / 2
    x, y, orientation = place
    turned = {
        "N": (offset_x, offset_y), "S": (-offset_x, -offset_y),
        "W": (-offset_y, offset_x), "E": (offset_y, -offset_x),
        "FN": (-offset_x, offset_y), "FS": (offset_x, -offset_y),
        "FW": (offset_y, offset_x), "FE": (-offset_y, -offset_x),
    }[orientation]
    return layer, (x + turned[0]) / dbu, (y + turned[1]) / dbu


# Read pins, supply straps and cells from the DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    progress(f"reading {path}")
    dbu = None
    die = None
    pins = {}
    supplies = {}
    straps = {}
    masters = {}
    spare_flops = 0
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                    die = (max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                    body = []
                    net = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    for statement in statements(body):
                        tokens = statement.split()
                        if tokens[0] != "-":
                            continue
                        name = tokens[1]
                        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                        if use in ("POWER", "GROUND"):
                            supplies[name] = use
                            continue
                        centre = pin_centre(tokens, dbu)
                        if centre is None:
                            fail(f"pin {name} in {path} has no layer or no placement")
                        pins[name] = centre
                section = None
                continue
            if section == "PINS":
                body.append(line)
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name, master = match.groups()
                    masters[master] = masters.get(master, 0) + 1
                    if re.fullmatch(r"spare_\d+_flop", name):
                        spare_flops += 1
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = WIRE.search(line)
                if not match or match.group(1) != STRAP_LAYER or net is None:
                    continue
                width = int(match.group(2)) / dbu
                points = []
                for x, y in POINT.findall(match.group(3)):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    straps.setdefault(net, []).append((width, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    if dbu is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not pins:
        fail(f"{path} has no signal pins in its PINS section")
    if not masters:
        fail(f"{path} has no COMPONENTS section")
    return {"die": (die[0] / dbu, die[1] / dbu), "pins": pins, "supplies": supplies, "straps": straps,
            "masters": masters, "spare_flops": spare_flops}


def edge_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def group_label(pattern, names):
    if "*" not in pattern:
        return f"``{pattern}``"
    base = pattern[:-1]
    bits = [BUS_BIT.match(name) for name in names]
    if all(bit and bit.group(1) == base for bit in bits):
        indices = [int(bit.group(2)) for bit in bits]
        return f"``{base}[{max(indices)}:{min(indices)}]``"
    return f"``{pattern}`` ({len(names)})"


# Group the signal pins by edge
def pin_table(layout, run):
    pins = layout["pins"]
    die = layout["die"]
    taken = set()
    rows = []
    for patterns in PIN_GROUPS:
        labels = []
        members = []
        for pattern in patterns:
            names = sorted(name for name in pins if fnmatch.fnmatchcase(name, pattern) and name not in taken)
            if not names:
                fail(f"the DEF has no pin matching {pattern}")
            taken.update(names)
            members += names
            labels.append(group_label(pattern, names))
        edges = sorted({edge_of(pins[name][1], pins[name][2], die) for name in members})
        layers = sorted({pins[name][0] for name in members})
        axis = 2 if edges[0] in ("west", "east") else 1
        positions = [pins[name][axis] for name in members]
        span = f"{'y' if axis == 2 else 'x'} = {um(min(positions))} to {um(max(positions))}"
        rows.append([", ".join(labels), f"{' and '.join(edges)}, {', '.join(layers)}", span])
    left = sorted(set(pins) - taken)
    if left:
        fail(f"{len(left)} pins belong to no group: {', '.join(left[:5])}")
    table = list_table(["Pins", "Edge and layer", f"Pin centres in run {run} (um)"], rows)
    first, *others = SOUTH_CLOCK_PINS
    places = [f"``{name}`` at {pins[name][1]:.2f} um" for name in others]
    line = (f"In run {run} ``{first}`` stands at x = {pins[first][1]:.2f} um, followed by "
            f"{', '.join(places[:-1])} and {places[-1]}. The block has {len(pins)} signal pins and "
            f"{len(layout['supplies'])} supply pins.")
    return table + "\n\n" + line


# Count the supply straps on the top layer
def strap_table(layout, run):
    rows = []
    for net in sorted(layout["supplies"], key=lambda name: layout["supplies"][name] != "POWER"):
        segments = layout["straps"].get(net)
        if not segments:
            fail(f"the DEF's SPECIALNETS has no {STRAP_LAYER} strap of {net}")
        vertical = all(x0 == x1 for _, x0, _, x1, _ in segments)
        centres = {}
        for width, x0, y0, x1, y1 in segments:
            centre, low, high = (x0, min(y0, y1), max(y0, y1)) if vertical else (y0, min(x0, x1), max(x0, x1))
            known = centres.get(round(centre, 3), (width, low, high))
            centres[round(centre, 3)] = (width, min(known[1], low), max(known[2], high))
        ordered = sorted(centres)
        steps = {round(second - first, 3) for first, second in zip(ordered, ordered[1:])}
        if len(ordered) > 1 and len(steps) == 1:
            formula = f"{ordered[0]:.1f} + {steps.pop():.1f} k, k = 0 to {len(ordered) - 1}"
        else:
            formula = ", ".join(f"{centre:.1f}" for centre in ordered)
        widths = sorted({value[0] for value in centres.values()})
        low = min(value[1] for value in centres.values())
        high = max(value[2] for value in centres.values())
        rows.append([net, str(len(ordered)), ", ".join(f"{width:.1f}" for width in widths), formula,
                     f"{um(low, 2)} to {um(high, 2)}"])
    axis, across = ("x", "y") if vertical else ("y", "x")
    return list_table(["Pin", "Straps", "Width (um)", f"Centres ({axis}, um)", f"Extent ({across}, um)"], rows) + \
        f"\n\n.. {STRAP_LAYER} straps of run {run}'s DEF, centres rounded to 0.1 um"


# Find the per-net worst drop in the IR reports
def read_ir(signoff, layout):
    folder = os.path.join(signoff, "ir")
    if not os.path.isdir(folder):
        fail(f"{folder} is missing, so the IR drop cannot be read")
    drops = {}
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) > 1 << 20:
            continue
        with open(path, errors="replace") as handle:
            text = handle.read()
        net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
        if net and supply and worst:
            progress(f"worst drop of {net.group(1)} read from {path}")
            drops[net.group(1)] = (float(supply.group(1)), float(worst.group(1)), name)
    for net in layout["supplies"]:
        if net not in drops:
            fail(f"no report in {folder} gives the worst IR drop of {net}")
    powers = [net for net, use in layout["supplies"].items() if use == "POWER"]
    if not powers or drops[powers[0]][0] <= 0:
        fail("no supply voltage is given in the IR report of the power net")
    return drops, drops[powers[0]][0]


def ir_table(report, layout, signoff, run):
    drops, volts = read_ir(signoff, layout)
    rows = []
    for net in sorted(layout["supplies"], key=lambda name: layout["supplies"][name] != "POWER"):
        limit = at_most(item_text(report, "ir", f"drop/{net}"), f"the IR limit of {net}")
        limit_mv = limit / 100 * volts * 1000
        drop_mv = drops[net][1] * 1000
        drop_percent = drop_mv / (volts * 1000) * 100
        rows.append([net, f"{limit:g} % ({limit_mv:.1f} mV)", f"{drop_percent:.3f} % ({drop_mv:.2f} mV)",
                     f"{limit - drop_percent:.3f} % ({limit_mv - drop_mv:.1f} mV)"])
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    feeds = re.findall(r"(\w+) at the (\d+) points", notes)
    if len(feeds) < len(layout["supplies"]):
        fail("report.json's IR check does not give the feed points of every rail")
    table = list_table(["Rail", "Limit", f"Block (run {run})", "Left for the chip's grid"], rows)
    line = (f"The drop is static, at {volts:.2f} V, with ideal supplies at " +
            " and ".join(f"{count} feed points for {net}" for net, count in feeds) + ".")
    return table + "\n\n" + line, volts


# Tabulate clock arrivals and port skew
def clock_tables(report, run):
    rows = []
    for corner in CORNERS:
        arrival = {clock: figure(report, f"clock_arrival_{clock}_func_{corner}_ns") for clock in CLOCKS}
        rows.append([corner, f"{arrival['clk']:.3f} ns", f"{arrival['lite_clk']:.3f} ns",
                     f"{signed(arrival['lite_clk'] - arrival['clk'])} ns"])
    same = all(abs(figure(report, f"clock_arrival_{clock}_shift_{corner}_ns") -
                   figure(report, f"clock_arrival_{clock}_func_{corner}_ns")) < 0.0005
               for clock in CLOCKS for corner in CORNERS)
    arrivals = list_table(["Corner", "``clk`` mean arrival", "``lite_clk`` mean arrival", "``lite_clk`` less ``clk``"],
                          rows)
    arrivals += f"\n\n.. Mean arrivals of run {run}, functional mode; the shift mode " + \
        ("gives the same." if same else "differs.")

    rows = []
    limits = set()
    for corner in CORNERS:
        row = [corner]
        for clock in CLOCKS:
            text = item_text(report, "clocks", f"port_skew/func/{corner}/{clock}")
            limits.add((clock, at_most(text, f"the port skew of {clock}")))
            count = re.search(r"of (\d+) port registers", text)
            if not count:
                fail(f"report.json's port skew of {clock} at {corner} gives no register count")
            row.append(f"{leading_number(text, 'the port skew'):.3f} ns ({count.group(1)} registers)")
        rows.append(row)
    worst = figure(report, "port_skew_ns")
    skew = list_table(["Corner", "``clk`` port registers", "``lite_clk`` port registers"], rows)
    skew += (f"\n\nIn run {run} the worst port register stands {worst:.3f} ns from its clock's mean arrival, "
             "against limits of " + " and ".join(f"{limit:g} ns for ``{clock}``" for clock, limit in sorted(limits)) +
             " in functional mode.")
    return arrivals, skew


# Tabulate setup and hold by corner and mode
def slack_table(report, run):
    rows = []
    for corner in CORNERS:
        row = [corner]
        for mode in MODES:
            for kind in ("setup", "hold"):
                row.append(f"{signed(figure(report, f'{kind}_slack_{mode}_{corner}_ns'))} ns")
        rows.append(row)
    header = ["Corner", "Setup, functional", "Hold, functional", "Setup, shift", "Hold, shift"]
    return list_table(header, rows) + f"\n\n.. Worst slack of run {run}'s sign-off, extracted parasitics"


# Tabulate the workload power
def power_table(report, volts, run):
    total_text = item_text(report, "power", "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not match:
        fail(f"report.json's power total names no run, mode and corner: '{total_text}'")
    test, mode, corner = match.groups()
    total = figure(report, "power_mw")
    rows = [
        ["Total", f"{total:.2f} mW ({total / volts:.1f} mA at {volts:.2f} V)"],
        ["Clock network", f"{figure(report, 'clock_power_mw'):.2f} mW"],
        ["SRAM macros", f"{figure(report, 'macro_power_mw'):.2f} mW"],
        ["Leakage", f"{figure(report, 'leakage_power_mw') * 1000:.1f} uW"],
        ["Workload energy", f"{figure(report, 'workload_energy_nj') / 1000:.2f} uJ over "
                            f"{figure(report, 'workload_ns') / 1000:,.1f} us"],
    ]
    table = list_table(["Figure", f"Run {run}"], rows)
    return table + f"\n\n.. Power of run {run} at {corner}, mode {mode}, activity of the bench run {test}"


# Tabulate the layout checks
def check_table(report, run):
    statuses = [check.get("status") for check in report["checks"].values()]
    drc_rules = re.search(r"ran (\d+) KLayout rules", item_text(report, "drc", "deck"))
    lvs_top = item_text(report, "lvs", f"top/{report['top']}") if "top" in report else None
    if drc_rules is None or lvs_top is None:
        fail("report.json's DRC or LVS check does not say what it compared")
    rows = [
        ["Sign-off", f"SIGNOFF {report['verdict']} {report['name']}, {statuses.count('pass')} checks passed, "
                     f"{statuses.count('n/a')} not applicable"],
        ["DRC", f"{figure(report, 'drc_violations')} violations of {drc_rules.group(1)} rules "
                f"({report['checks']['drc']['status']})"],
        ["LVS", f"{leading_number(item_text(report, 'lvs', 'opens'), 'the LVS opens'):.0f} opens and "
                f"{leading_number(item_text(report, 'lvs', 'shorts'), 'the LVS shorts'):.0f} shorts "
                f"({report['checks']['lvs']['status']})"],
        ["LVS comparison", re.sub(r"\d{4,}", lambda match: f"{int(match.group()):,}", lvs_top)],
        ["Antenna", item_text(report, "antenna", "nets")],
    ]
    notes = report["checks"]["drc"].get("notes", [])
    return list_table(["Check", f"Run {run}"], rows) + "\n\n" + "\n".join(f".. DRC note: {note}" for note in notes)


# Count scan, spare and fill cells
def cell_lines(layout, run):
    masters = layout["masters"]
    scan = sum(count for master, count in masters.items() if master.startswith("sg13g2_sdf"))
    fills = {master: count for master, count in masters.items() if master.startswith("sg13g2_fill_")}
    decaps = sum(count for master, count in masters.items() if "decap" in master)
    if not scan:
        fail("the DEF holds no scan flip-flop (sg13g2_sdf*)")
    if not layout["spare_flops"]:
        fail("the DEF holds no spare flip-flop (spare_*_flop)")
    fill_text = ", ".join(f"{count:,} ``{master}``" for master, count in
                          sorted(fills.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])))
    return (f"Run {run}'s final DEF holds {scan:,} scan flip-flops, {layout['spare_flops']} of them spare "
            f"flip-flops. Its rows hold {fill_text or 'no fill cells'} and {decaps} decoupling cells."), scan


# Count the chains in the scan shift log
def scan_table(path, run, flops):
    if not os.path.isfile(path):
        fail(f"scan log {path} is missing")
    progress(f"reading {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    header = re.search(r"(\d+) chains, longest \d+, \d+ cycles per phase at ([\d.]+) ns", text)
    if not header:
        fail(f"{path} does not give the chain count and the shift period")
    if not re.search(r"^scan_shift_tb: every chain matches$", text, re.M):
        fail(f"{path} does not report that every chain matches")
    lengths = dict(re.findall(r"chain (\d+) out \S+ \((\d+) cycles later", text))
    compared = dict(re.findall(r"chain (\d+) passes, (\d+) bits compared", text))
    chains = int(header.group(1))
    rows = []
    for chain in range(chains):
        if str(chain) not in lengths or str(chain) not in compared:
            fail(f"{path} gives no length or no result for chain {chain}")
        rows.append([str(chain), f"{int(lengths[str(chain)]):,}", f"{int(compared[str(chain)]):,}"])
    total = sum(int(value) for value in lengths.values())
    if total != flops:
        progress(f"the chains hold {total} flip-flops and the DEF {flops} scan flip-flops")
    table = list_table(["Chain", "Flip-flops", "Bits compared"], rows)
    line = (f"In run {run} every chain shifts its pattern through at {float(header.group(2)):g} ns, "
            f"{total:,} flip-flops on {chains} chains.")
    return table + "\n\n" + line


def describe_view(name, top):
    stem, extension = os.path.splitext(name)
    part = stem[len(top) + 1:] if stem.startswith(top + "_") else ""
    if name == "MANIFEST.txt":
        return "file list with sizes and SHA-256 sums"
    if extension == ".v":
        return "netlist with supply pins" if part == "pg" else "netlist without supply pins"
    kinds = {".gds": "layout", ".lef": "abstract", ".lib": "Liberty model", ".spef": "parasitics",
             ".sdc": "constraints"}
    if extension not in kinds:
        return "other"
    if extension == ".sdc":
        return f"{kinds[extension]}, {part} mode"
    return kinds[extension] + (f", {part}" if part else "")


# List the hand-off views
def views_table(folder, top):
    if not os.path.isdir(folder):
        fail(f"views folder {folder} is missing")
    progress(f"reading {folder}")
    names = sorted(os.listdir(folder))
    if not names:
        fail(f"views folder {folder} is empty")
    manifest = os.path.join(folder, "MANIFEST.txt")
    if os.path.isfile(manifest):
        with open(manifest) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                path = os.path.join(folder, words[0])
                if not os.path.isfile(path):
                    fail(f"{words[0]}, listed in {manifest}, is missing")
                if os.path.getsize(path) != int(words[1]):
                    fail(f"{words[0]} differs in size from {manifest}")
    rows = []
    for name in names:
        size = os.path.getsize(os.path.join(folder, name))
        size_text = f"{size / 1e6:,.1f} MB" if size >= 1e6 else f"{size / 1e3:,.1f} kB"
        rows.append([f"``{name}``", size_text, describe_view(name, top)])
    return list_table(["File", "Size", "Contents"], rows)


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' figure tables from a sign-off run.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--views", help="hand-off views folder")
    parser.add_argument("--scan-log", help="scan shift simulation log")
    parser.add_argument("--run", required=True, help="run name used in the text")
    arguments = parser.parse_args()
    run = arguments.run

    # Read the inputs
    report = read_report(arguments.signoff)
    layout = read_def(arguments.def_file)
    if len(layout["supplies"]) < 2:
        fail("the DEF's PINS section does not hold both supply pins")

    # Build the tables
    progress("building the tables")
    blocks = [("Pins", pin_table(layout, run))]
    arrivals, skew = clock_tables(report, run)
    blocks += [("Clock arrivals", arrivals), ("Port skew", skew), ("Slack", slack_table(report, run))]
    ir, volts = ir_table(report, layout, arguments.signoff, run)
    blocks += [("Static IR drop", ir), ("Power", power_table(report, volts, run))]
    blocks += [("Supply straps", strap_table(layout, run)), ("DRC and LVS", check_table(report, run))]
    cells, flops = cell_lines(layout, run)
    blocks.append(("Cells", cells))
    if arguments.scan_log:
        blocks.append(("Scan chains", scan_table(arguments.scan_log, run, flops)))
    else:
        progress("no scan log given, the scan table is left out")
    if arguments.views:
        blocks.append(("Timing views", views_table(arguments.views, report.get("top", report["name"]))))
    else:
        progress("no views folder given, the views table is left out")

    # Print them
    for title, text in blocks:
        print(f".. {title}\n\n{text}\n")
    progress(f"printed {len(blocks)} blocks for run {run}")


if __name__ == "__main__":
    main()
