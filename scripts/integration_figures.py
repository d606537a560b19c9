"""Figures of the integration notes, from the routed databases and their sign-off runs."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TIMING_SCRIPT = REPOSITORY / "flow" / "integration_figures.tcl"
TARGET = "make integration-figures"
RAILS = ["VDD", "VSS"]
CLOCKS = ["clk", "reg_clk"]
PATHS = ["loop", "sram_read", "stream_input", "output_ready"]
FAR_ENGINE_PATHS = ["write_bus", "ring_credits", "output_credits"]
EDGES = ["north", "south", "west", "east"]
POWER_GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


class FiguresError(Exception):
    pass


def require_file(path, what):
    if not Path(path).is_file():
        raise FiguresError(f"missing {what} {path}")
    return Path(path)


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# Sign-off report

def read_signoff(level, folder):
    report_path = require_file(Path(folder) / "report.json", "sign-off report")
    report = json.loads(report_path.read_text())
    if report.get("name") != level:
        raise FiguresError(f"{report_path} is the report of level {report.get('name')}, not {level}")
    checks = report.get("checks", {})
    figures = report.get("figures", {})

    ir = checks.get("ir")
    if not ir or not ir.get("items"):
        raise FiguresError(f"{report_path} has no IR drop section")
    rails = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$",
                         item.get("text", ""))
        if not found:
            raise FiguresError(f"{report_path}: IR drop line not understood: {item.get('text')}")
        rails[name[len("drop/"):]] = {
            "status": item.get("status"),
            "percent": float(found.group(1)),
            "limit": float(found.group(2)),
            "millivolts": float(found.group(3)),
            "where": (found.group(4), float(found.group(5)), float(found.group(6))),
        }
    for rail in RAILS:
        if rail not in rails:
            raise FiguresError(f"{report_path} has no IR drop of {rail}")
        require_file(Path(folder) / "ir" / f"{rail}.log", "IR drop log")

    # The ground rail's log gives 0 V, so both rails take the supply of the power rail's log.
    log = Path(folder) / "ir" / f"{RAILS[0]}.log"
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
    if not supply or float(supply.group(1)) <= 0:
        raise FiguresError(f"{log} gives no supply voltage")
    for rail in RAILS:
        rails[rail]["supply"] = float(supply.group(1))

    wanted = ["clock_latency_ns", "clock_skew_ns", "core_width_um", "core_height_um", "period_clk_ns",
              "power_mw", "leakage_power_mw"] + POWER_GROUPS
    for clock in CLOCKS:
        for corner in ["slow_1p08V_125C", "fast_1p32V_m40C"]:
            wanted.append(f"clock_arrival_{clock}_func_{corner}_ns")
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise FiguresError(f"{report_path} lacks the figures {', '.join(missing)}")

    # Workload power
    power = checks.get("power")
    if not power or not power.get("items"):
        raise FiguresError(f"{report_path} has no power section")
    workload = None
    workload_period = None
    for item in power["items"]:
        if item.get("name") == "total":
            workload = re.match(r"^[\d.]+ mW on the run (.+), mode (\S+), corner (\S+)$", item.get("text", ""))
            if not workload:
                raise FiguresError(f"{report_path}: power line not understood: {item.get('text')}")
        elif item.get("name") == "period/clk":
            workload_period = re.search(r" runs clk at ([\d.]+) ns", item.get("text", ""))
            if not workload_period:
                raise FiguresError(f"{report_path}: power line not understood: {item.get('text')}")
    if workload is None or workload_period is None:
        raise FiguresError(f"{report_path} gives no total power or no clock of its workload")
    return {"path": report_path, "verdict": report.get("verdict"), "rails": rails,
            "figures": {name: float(figures[name]) for name in wanted}, "notes": ir.get("notes", []),
            "power": {"run": workload.group(1), "mode": workload.group(2), "corner": workload.group(3),
                      "period": float(workload_period.group(1)), "status": power.get("status"),
                      "notes": power.get("notes", [])}}


# Pins of the routed DEF

def read_def_pins(path):
    units = None
    die = None
    pins = []
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise FiguresError(f"{path}: die area not a rectangle: {text}")
                die = values
            elif text.startswith("PINS "):
                current = "pins"
            elif current is not None and text.startswith("END PINS"):
                break
            elif current is not None and text.startswith("- "):
                fields = text.split()
                pin = {"name": fields[1], "net": fields[fields.index("NET") + 1] if "NET" in fields else fields[1],
                       "direction": None, "use": "SIGNAL", "special": "SPECIAL" in fields, "ports": []}
                if "DIRECTION" in fields:
                    pin["direction"] = fields[fields.index("DIRECTION") + 1]
                if "USE" in fields:
                    pin["use"] = fields[fields.index("USE") + 1]
                pins.append(pin)
            elif current is not None and pins:
                if text.startswith("+ PORT"):
                    pins[-1]["ports"].append({"shapes": [], "location": None})
                    continue
                if not pins[-1]["ports"]:
                    pins[-1]["ports"].append({"shapes": [], "location": None})
                port = pins[-1]["ports"][-1]
                layer = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.match(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if layer:
                    port["shapes"].append((layer.group(1), *[int(layer.group(index)) for index in range(2, 6)]))
                elif placed:
                    if placed.group(4) != "N":
                        raise FiguresError(f"{path}: pin {pins[-1]['name']} has orientation {placed.group(4)}")
                    port["location"] = (int(placed.group(2)), int(placed.group(3)))
                elif text and text not in (";",):
                    raise FiguresError(f"{path}: pin line not understood: {text}")
    if units is None or die is None:
        raise FiguresError(f"{path} gives no units or die area")
    if not pins:
        raise FiguresError(f"{path} has no pins")

    shapes = []
    for pin in pins:
        for port in pin["ports"]:
            if port["location"] is None or not port["shapes"]:
                raise FiguresError(f"{path}: pin {pin['name']} is not placed or has no shape")
            x, y = port["location"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                shapes.append((pin, layer, x + x1, y + y1, x + x2, y + y2))
    return units, die, pins, shapes


def edge_of(box, die):
    layer, x1, y1, x2, y2 = box
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return edges


def summarize_pins(path):
    units, die, pins, shapes = read_def_pins(path)
    signals = {}
    supplies = {}
    for pin, layer, x1, y1, x2, y2 in shapes:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["net"], []).append((layer, x1, y1, x2, y2))
            continue
        edges = edge_of((layer, x1, y1, x2, y2), die)
        if len(edges) != 1:
            raise FiguresError(f"{path}: pin {pin['name']} touches {len(edges)} die edges")
        edge = edges[0]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        bus = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        entry = signals.setdefault(base, {"bits": [], "edges": set(), "layers": set(), "positions": [],
                                          "direction": pin["direction"]})
        if bit is not None:
            entry["bits"].append(bit)
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["positions"].append(along / units)

    rows = []
    for base, entry in signals.items():
        if len(entry["edges"]) != 1 or len(entry["layers"]) != 1:
            raise FiguresError(f"{path}: bus {base} spans edges {sorted(entry['edges'])} "
                               f"and layers {sorted(entry['layers'])}")
        name = base
        if entry["bits"]:
            name = f"{base}[{max(entry['bits'])}:{min(entry['bits'])}]"
        edge = next(iter(entry["edges"]))
        rows.append({"name": name, "bits": len(entry["positions"]), "direction": entry["direction"].lower(),
                     "edge": edge, "layer": next(iter(entry["layers"])), "axis": "x" if edge in ("north", "south")
                     else "y", "low": min(entry["positions"]), "high": max(entry["positions"])})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))

    rails = []
    for net in sorted(supplies):
        boxes = supplies[net]
        layers = sorted({box[0] for box in boxes})
        widths = sorted({box[3] - box[1] for box in boxes})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
        if not vertical:
            raise FiguresError(f"{path}: supply pins of {net} are not all vertical stripes")
        rails.append({"net": net, "layers": layers, "count": len(boxes), "widths": [w / units for w in widths],
                      "pitches": [step / units for step in steps], "first": centres[0] / units,
                      "last": centres[-1] / units, "bottom": min(box[2] for box in boxes) / units,
                      "top": max(box[4] for box in boxes) / units})
    if sorted(rail["net"] for rail in rails) != RAILS:
        raise FiguresError(f"{path}: supply pins on {[rail['net'] for rail in rails]}, expected {RAILS}")
    return {"die": [value / units for value in die], "pins": rows, "rails": rails}


# Scan chains and shift clocks

def read_chains(path):
    chains = []
    for line_number, line in enumerate(require_file(path, "scan chain report").read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "listed": 0})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["listed"] += 1
        elif line.strip():
            raise FiguresError(f"{path}:{line_number}: line not understood: {line}")
    if not chains:
        raise FiguresError(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != chain["listed"] or chain["length"] == 0:
            raise FiguresError(f"{path}: chain {chain['index']} states {chain['length']} flip-flops "
                               f"and lists {chain['listed']}")
    return chains


def read_periods(path):
    periods = {}
    for line in require_file(path, "constraints").read_text().splitlines():
        found = re.match(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2))
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        raise FiguresError(f"{path} creates no clock {', '.join(missing)}")
    return periods


# Timing sessions

def run_timing(pnr, level, corner, database, libraries, spef, sdc, signed_period, work, threads):
    out = Path(work) / f"{level}_{corner}.tsv"
    log = Path(work) / f"{level}_{corner}.log"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, FIGURES_LEVEL=level, FIGURES_CORNER=corner, FIGURES_ODB=str(database),
                       FIGURES_LIBS=" ".join(libraries), FIGURES_SPEF=str(spef), FIGURES_SDC=str(sdc),
                       FIGURES_PERIOD=f"{signed_period:g}", FIGURES_OUT=str(out), LAYOUT_THREADS=str(threads))
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(pnr) + ["-exit", str(TIMING_SCRIPT)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if "integration figures:" in line or line.startswith("Error")]
    if status != 0 or not out.is_file():
        detail = errors[-1] if errors else f"exit status {status}, see {log}"
        raise FiguresError(f"timing of {level} at {corner} failed: {detail}")
    clocks = {}
    paths = {}
    periods = {}
    registers = None
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 7:
            clocks[(fields[1], fields[2])] = {"count": int(fields[3]), "min": float(fields[4]),
                                              "mean": float(fields[5]), "max": float(fields[6])}
        elif fields[0] == "registers" and len(fields) == 2:
            registers = int(fields[1])
        elif fields[0] == "path" and len(fields) == 5:
            paths[fields[1]] = {"slack": float(fields[2]), "start": fields[3], "end": fields[4]}
        elif fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] != "input":
            raise FiguresError(f"{out}: line not understood: {line}")
    for clock in CLOCKS:
        if (clock, "flops") not in clocks:
            raise FiguresError(f"{out} gives no flip-flop arrival of {clock}")
        if clock not in periods:
            raise FiguresError(f"{out} gives no period of {clock}")
    if abs(periods["clk"] - signed_period) > 0.0005:
        raise FiguresError(f"{out} times clk at {periods['clk']:g} ns, but {level} was signed off at "
                           f"{signed_period:g} ns")
    if registers is None:
        raise FiguresError(f"{out} gives no register count")
    for label in PATHS:
        if label not in paths:
            raise FiguresError(f"{out} gives no {label} path")
    for kind in FAR_ENGINE_PATHS:
        engines = [label for label in paths if re.fullmatch(rf"{kind}_\d+", label)]
        if len(engines) != 2:
            raise FiguresError(f"{out} gives {len(engines)} {kind} paths, not one for each far engine")
    return clocks, paths, periods


# Fragment

def paragraph(text):
    return textwrap.wrap(text, width=118, break_on_hyphens=False, break_long_words=False) + [""]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    lines.append("")
    return lines


def corner_label(corner):
    return corner.split("_")[0]


def heading(title):
    return [title, "-" * len(title), ""]


def shown_path(path):
    return Path(path).name if Path(path).is_absolute() else str(path)


def names(items):
    items = list(items)
    return items[0] if len(items) == 1 else f"{', '.join(items[:-1])} and {items[-1]}"


def period(value):
    return f"{value:g}"


def write_fragment(out, levels, chains, chain_path, periods, shift_sdc):
    lines = [f".. Generated by {TARGET} from the routed databases and their sign-off runs. Do not edit.", ""]

    # Runs
    lines += heading("Runs")
    lines += paragraph("Each figure below comes from the routed database and the sign-off run of its level. A database "
                       "is named with the first 12 digits of its SHA-256. The timing takes the sign-off run's "
                       "parasitics of each corner and the Liberty below, where a file without a folder is the "
                       "installed kit's. Each level is timed with the functional-mode constraints of its speed "
                       "grade, and the target stops if their period of ``clk`` differs from the one that the level's "
                       "sign-off run reports.")
    rows = [[f"``{level['name']}``", f"``{level['database']}`` ({level['hash']})",
             f"``{level['signoff_dir']}`` ({level['signoff']['verdict']})", f"``{level['sdc']}``",
             period(level["periods"]["clk"])] for level in levels]
    lines += table(["Level", "Routed database", "Sign-off run (verdict)", "Constraints", "``clk`` (ns)"], rows,
                   [12, 30, 24, 24, 10])
    rows = []
    for level in levels:
        for corner in level["corners"]:
            rows.append([f"``{level['name']}``", corner, ", ".join(f"``{shown_path(path)}``"
                                                                   for path in level["libraries"][corner]),
                         f"``{shown_path(level['spef'][corner])}``"])
    lines += table(["Level", "Corner", "Liberty", "Parasitics"], rows, [12, 16, 50, 22])

    # Clock insertion delay
    lines += heading("Clock insertion delay")
    lines += paragraph("The insertion delay is the arrival of the rising clock edge at the clock pins of the "
                       "registers, counted from the edge at the block's clock pin. Each corner is timed in a session "
                       "of its own on the routed database, with the Liberty of that corner, the level's "
                       "functional-mode constraints and the parasitics that sign-off extracted at that corner. The "
                       "delays are nominal, because the constraints' 5% derate for on-chip variation is removed "
                       "before the arrivals are taken. Skew is the maximum less the minimum arrival of the pins in "
                       "the row. The SRAM clock pins are listed apart from the flip-flops, and the row marked all "
                       "takes both.")
    rows = []
    for level in levels:
        for clock in CLOCKS:
            for corner in level["corners"]:
                for kind, label in [("flops", "flip-flops"), ("srams", "SRAMs")]:
                    figures = level["timing"][corner].get((clock, kind))
                    if figures is None:
                        continue
                    rows.append([f"``{level['name']}``", f"``{clock}``", corner_label(corner),
                                 f"{figures['count']:,} {label}", number(figures["min"], 3),
                                 number(figures["mean"], 3), number(figures["max"], 3),
                                 number(figures["max"] - figures["min"], 3)])
                flops = level["timing"][corner][(clock, "flops")]
                srams = level["timing"][corner].get((clock, "srams"))
                if srams:
                    count = flops["count"] + srams["count"]
                    mean = (flops["mean"] * flops["count"] + srams["mean"] * srams["count"]) / count
                    low = min(flops["min"], srams["min"])
                    high = max(flops["max"], srams["max"])
                    rows.append([f"``{level['name']}``", f"``{clock}``", corner_label(corner), f"all {count:,}",
                                 number(low, 3), number(mean, 3), number(high, 3), number(high - low, 3)])
    lines += table(["Level", "Clock", "Corner", "Clock pins", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)"],
                   rows, [11, 10, 8, 21, 12, 12, 12, 14])

    lines += paragraph("Sign-off reports the mean arrival of each clock at each corner, a clock latency and a clock "
                       "skew. The table sets them against the mean and the skew of the flip-flops above. The "
                       "difference is this timing less sign-off's.")
    rows = []
    for level in levels:
        signoff = level["signoff"]["figures"]
        for clock in CLOCKS:
            for corner in level["corners"]:
                ours = level["timing"][corner][(clock, "flops")]["mean"]
                theirs = signoff[f"clock_arrival_{clock}_func_{corner}_ns"]
                rows.append([f"``{level['name']}``", f"mean arrival of ``{clock}``, {corner_label(corner)}",
                             number(ours, 3), number(theirs, 3), f"{(ours - theirs) * 1000:+.1f} ps"])
        slow = level["corners"][0]
        flops = level["timing"][slow][("clk", "flops")]
        rows.append([f"``{level['name']}``", f"clock latency, ``clk`` at {corner_label(slow)}",
                     number(flops["mean"], 3), number(signoff["clock_latency_ns"], 3),
                     f"{(flops['mean'] - signoff['clock_latency_ns']) * 1000:+.1f} ps"])
        skew = flops["max"] - flops["min"]
        rows.append([f"``{level['name']}``", f"clock skew, ``clk`` flip-flops at {corner_label(slow)}",
                     number(skew, 3), number(signoff["clock_skew_ns"], 3),
                     f"{(skew - signoff['clock_skew_ns']) * 1000:+.1f} ps"])
    lines += table(["Level", "Figure", "Here (ns)", "Sign-off (ns)", "Difference"], rows, [12, 40, 14, 16, 18])

    # Decision loop, SRAM read and cross-strip paths
    lines += heading("Decision loop, SRAM read and cross-strip paths")
    lines += paragraph("The worst setup slack of the decision loop (from and to the registers of the arithmetic "
                       "decoder, the context table and the context selector), of the paths through the SRAMs' "
                       "read data, of the stream inputs into the distributor, of ``m_axis_tready`` into the merger, "
                       "and of the write bus, the ring credits and the output credits of the two engines farthest "
                       "from the centre column, in functional mode at the slow corner, with sign-off's parasitics "
                       "and the constraints' 5% derate. Paths into scan data inputs are left out. The kit update's "
                       "12% more wire capacitance lands on the loop, which is why its margin is followed at every "
                       "level.")
    grades = {}
    for level in levels:
        grades.setdefault(level["periods"]["clk"], []).append(f"``{level['name']}``")
    lines += paragraph("The slack is taken at the ``clk`` period of each level's constraints: "
                       + names(f"{names(members)} at {period(value)} ns" for value, members in grades.items()) + ".")
    rows = []
    labels = {"loop": "decision loop", "sram_read": "SRAM read", "stream_input": "stream input",
              "output_ready": "``m_axis_tready``", "write_bus": "write bus, engine {}",
              "ring_credits": "ring credits, engine {}", "output_credits": "output credits, engine {}"}
    for level in levels:
        slow = level["corners"][0]
        found = level["paths"][slow]
        far = sorted({int(label.rsplit("_", 1)[1]) for label in found if label.startswith("write_bus_")})
        shown = list(PATHS) + [f"{kind}_{engine}" for engine in far for kind in FAR_ENGINE_PATHS]
        for label in shown:
            path = found[label]
            kind = label.rsplit("_", 1)[0] if label not in labels else label
            text = labels[kind].format(label.rsplit("_", 1)[1]) if kind != label else labels[label]
            rows.append([f"``{level['name']}``", period(level["periods"]["clk"]), text, number(path["slack"], 3),
                         f"``{path['start']}``", f"``{path['end']}``"])
    lines += table(["Level", "``clk`` (ns)", "Paths", "Slack (ns)", "Start", "End"], rows, [10, 7, 14, 9, 30, 30])

    # IR drop
    lines += heading("IR drop")
    lines += paragraph("The static IR drop of each rail is sign-off's, from the block's TopMetal1 supply pins to the "
                       "cells, with the supply voltage of the run's IR log. The chip's share is what remains of the "
                       "limit if the chip keeps the same limit for the whole path from its supply to the cells, so "
                       "that its grid on TopMetal2 down to the block's pins may drop the difference.")
    rows = []
    for level in levels:
        for rail in RAILS:
            figures = level["signoff"]["rails"][rail]
            left = figures["limit"] - figures["percent"]
            instance, x, y = figures["where"]
            rows.append([f"``{level['name']}``", rail, number(figures["supply"], 2), number(figures["millivolts"], 2),
                         number(figures["percent"], 3), number(figures["limit"], 1), figures["status"],
                         f"{number(left, 2)} ({number(left / 100 * figures['supply'] * 1000, 1)} mV)",
                         f"{number(x, 1)}, {number(y, 1)}"])
    lines += table(["Level", "Rail", "Supply (V)", "Drop (mV)", "Share (%)", "Limit (%)", "Sign-off",
                    "Left for the chip (%)", "Worst point x, y (um)"], rows, [10, 6, 8, 8, 8, 8, 8, 22, 22])

    # Workload power
    lines += heading("Workload power")
    runs = sorted({(level["signoff"]["power"]["run"], level["signoff"]["power"]["mode"],
                    level["signoff"]["power"]["corner"]) for level in levels})
    text = ("The power is sign-off's, from the activity of the bench's workload with ``clk`` at the level's period. "
            "The columns from clock network to SRAMs split the total by the kind of cell. ")
    text += " ".join(f"The workload run is ``{run}`` in mode ``{mode}`` at the {corner} corner." for run, mode, corner
                     in runs)
    notes = sorted({note for level in levels for note in level["signoff"]["power"]["notes"]})
    if notes:
        text += " Sign-off notes that " + "; ".join(notes) + "."
    lines += paragraph(text)
    rows = []
    for level in levels:
        figures = level["signoff"]["figures"]
        rows.append([f"``{level['name']}``", period(level["signoff"]["power"]["period"]),
                     number(figures["power_mw"], 2)] + [number(figures[group], 2) for group in POWER_GROUPS]
                    + [number(figures["leakage_power_mw"] * 1000, 1), level["signoff"]["power"]["status"]])
    lines += table(["Level", "``clk`` (ns)", "Total (mW)", "Clock network (mW)", "Registers (mW)", "Logic (mW)",
                    "SRAMs (mW)", "Leakage (uW)", "Sign-off"], rows, [12, 9, 10, 12, 11, 10, 10, 11, 8])

    # Pins
    first = levels[0]
    same = all(level["pins"] == first["pins"] for level in levels[1:])
    shown = levels[:1] if same else levels
    lines += heading("Pins")
    die = first["pins"]["die"]
    core = first["signoff"]["figures"]
    text = (f"The die of ``{first['name']}`` is {number(die[2] - die[0])} x {number(die[3] - die[1])} um, from the "
            f"routed DEF, and sign-off measures a core of {number(core['core_width_um'])} x "
            f"{number(core['core_height_um'])} um. Positions are the centres of the pin shapes in um from the die's "
            "lower left corner, x along the north and south edges and y along the west and east edges. A bus gives "
            "the range of its bits, which may enclose other pins.")
    if len(levels) > 1:
        others = names(f"``{level['name']}``" for level in levels[1:])
        if same:
            text += f" The routed DEF of {others} has the same die, pins and supply pins."
        else:
            text += f" The routed DEF of {others} differs, and each level has tables of its own."
    lines += paragraph(text)
    for level in shown:
        if not same:
            lines += paragraph(f"Pins of ``{level['name']}``:")
        rows = []
        for row in level["pins"]["pins"]:
            position = number(row["low"]) if row["bits"] == 1 else f"{number(row['low'])} to {number(row['high'])}"
            rows.append([f"``{row['name']}``", str(row["bits"]), row["direction"], row["edge"], row["layer"],
                         f"{row['axis']} = {position}"])
        lines += table(["Port", "Bits", "Direction", "Edge", "Layer", "Position (um)"], rows, [26, 7, 11, 9, 10, 37])

    # Supply pins
    lines += heading("Supply pins")
    lines += paragraph("The supply pins are the special pins of the routed DEF, one shape for each stripe. The pitch "
                       "is the distance between neighbouring stripes of one net.")
    for level in shown:
        if not same:
            lines += paragraph(f"Supply pins of ``{level['name']}``:")
        rows = []
        for rail in level["pins"]["rails"]:
            rows.append([f"``{rail['net']}``", ", ".join(rail["layers"]), str(rail["count"]),
                         " or ".join(number(width) for width in rail["widths"]),
                         " or ".join(number(pitch) for pitch in rail["pitches"]),
                         f"{number(rail['first'])} to {number(rail['last'])}",
                         f"{number(rail['bottom'])} to {number(rail['top'])}"])
        lines += table(["Net", "Layer", "Stripes", "Width (um)", "Pitch (um)", "Stripe x (um)", "Stripe y (um)"],
                       rows, [8, 12, 9, 11, 11, 25, 24])

    # Scan chains
    lines += heading("Scan chains")
    text = f"The chains are those of the stitching report ``{chain_path}`` of ``{first['name']}``."
    if len(levels) > 1:
        others = names(f"``{level['name']}``" for level in levels[1:])
        text += f" No chain report of {others} is read."
    text += (f" In shift mode ``{shift_sdc}`` clocks ``clk`` at {number(periods['clk'], 0)} ns and ``reg_clk`` at "
             f"{number(periods['reg_clk'], 0)} ns.")
    lines += paragraph(text)
    rows = [[str(chain["index"]), f"``{chain['clock']}``", f"{chain['length']:,}"] for chain in chains]
    lines += table(["Chain", "Clock", "Flip-flops"], rows, [20, 30, 50])
    per_clock = {}
    for chain in chains:
        per_clock[chain["clock"]] = per_clock.get(chain["clock"], 0) + chain["length"]
    timing = first["timing"][first["corners"][0]]
    chained = [f"{per_clock.get(clock, 0):,} on ``{clock}``" for clock in CLOCKS]
    timed = [f"{timing[(clock, 'flops')]['count']:,} on ``{clock}``" for clock in CLOCKS]
    if chained == timed:
        text = (f"The chains hold {' and '.join(chained)}, the same counts of flip-flops as the clock pins timed "
                f"on each clock in ``{first['name']}``.")
    else:
        text = (f"The chains hold {' and '.join(chained)}, while the timing of ``{first['name']}`` finds "
                f"{' and '.join(timed)} flip-flop clock pins.")
    lines += paragraph(text)

    Path(out).write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DATABASE", "DEF", "SIGNOFF"))
    parser.add_argument("--libs", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "FILES"))
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("LEVEL", "FILE"),
                        help="functional-mode constraints of a level")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        # Inputs, read before any timing session
        levels = []
        for name, database, def_path, signoff_dir in arguments.level:
            require_file(database, "database")
            require_file(def_path, "routed DEF")
            signoff = read_signoff(name, signoff_dir)
            signed_def = require_file(Path(signoff_dir) / "layout" / "final.def", "DEF of the sign-off run")
            if short_hash(signed_def) != short_hash(def_path):
                raise FiguresError(f"{def_path} is not the layout that {signoff_dir} signed off")
            corners = [corner for level, corner, _ in arguments.libs if level == name]
            if not corners:
                raise FiguresError(f"no corner given for {name}")
            libraries = {corner: files.split() for level, corner, files in arguments.libs if level == name}
            constraints = [path for level, path in arguments.sdc if level == name]
            if len(constraints) != 1:
                raise FiguresError(f"{len(constraints)} constraint files given for {name}, not one")
            require_file(constraints[0], "constraints")
            spef = {corner: require_file(Path(signoff_dir) / "parasitics" / f"{corner}.spef", "SPEF")
                    for corner in corners}
            levels.append({"name": name, "database": database, "hash": short_hash(database),
                           "signoff_dir": signoff_dir, "signoff": signoff, "corners": corners,
                           "libraries": libraries, "spef": spef, "sdc": constraints[0],
                           "pins": summarize_pins(def_path)})
        named = {name for name, *_ in arguments.level}
        for level, _ in arguments.sdc + [(level, corner) for level, corner, _ in arguments.libs]:
            if level not in named:
                raise FiguresError(f"constraints or Liberty given for {level}, which is not a level")
        chains = read_chains(arguments.chains)
        periods = read_periods(arguments.shift_sdc)

        Path(arguments.work).mkdir(parents=True, exist_ok=True)
        for level in levels:
            level["timing"] = {}
            level["paths"] = {}
            for corner in level["corners"]:
                level["timing"][corner], level["paths"][corner], level["periods"] = run_timing(
                    arguments.pnr, level["name"], corner, level["database"], level["libraries"][corner],
                    level["spef"][corner], level["sdc"], level["signoff"]["figures"]["period_clk_ns"],
                    arguments.work, arguments.threads)
                flops = level["timing"][corner][("clk", "flops")]
                print(f"integration figures: {level['name']} {corner} clk mean {flops['mean']:.3f} ns, "
                      f"skew {flops['max'] - flops['min']:.3f} ns")

        write_fragment(arguments.out, levels, chains, arguments.chains, periods, arguments.shift_sdc)
    except (FiguresError, OSError, json.JSONDecodeError) as error:
        print(f"integration figures: FAIL {error}", file=sys.stderr)
        return 1
    print(f"integration figures: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
