# Physical figures for chip-level layout

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

TOP = "ongole_cle"
BLOCK = "cle_slice"
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
EDGES = ("north", "south", "west", "east")
SUPPLY_NETS = ("VDD", "VSS")

# A figure read twice must agree to within these
ARRIVAL_TOLERANCE_PS = 1.0
IR_TOLERANCE_PCT = 0.001
IR_LOG_TOLERANCE_MV = 0.01


class FigureError(Exception):
    pass


def progress(message):
    print(f"physical: {message}", flush=True)


def require(condition, message):
    if not condition:
        raise FigureError(message)


def read_text(path):
    path = Path(path)
    require(path.is_file(), f"missing file {path}")
    text = path.read_text()
    require(text.strip(), f"empty file {path}")
    return text


def run_name(run):
    return Path(run).name


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


# Sign-off reports

def read_report(run, level):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"{path} is no JSON: {error}")
    require(report.get("top") == level, f"{path} is a run of {report.get('top')}, not {level}")
    require(report.get("verdict") == "PASS", f"{path} ends in {report.get('verdict')}, not PASS")
    require(isinstance(report.get("figures"), dict), f"{path} has no figures")
    require(isinstance(report.get("checks"), dict), f"{path} has no checks")
    return report


def figure(report, run, name):
    value = report["figures"].get(name)
    require(isinstance(value, (int, float)), f"{run}/report.json has no figure {name}")
    return float(value)


def check_item(report, run, check, name):
    section = report["checks"].get(check)
    require(section is not None, f"{run}/report.json has no check {check}")
    for item in section.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise FigureError(f"{run}/report.json has no item {name} in its check {check}")


def check_pairing(top_report, top_run, slice_run):
    text = check_item(top_report, top_run, "levels", BLOCK)
    match = re.match(r"(\S+/report\.json) says PASS$", text)
    require(match, f"{top_run}/report.json: levels item {BLOCK} could not be read: {text}")
    named = Path(match.group(1))
    if not named.is_absolute():
        # The path counts from the project root where the top was signed
        # off, which holds the top's run folder at the same depth as the
        # slice's: build/signoff/NAME in both, or wherever --out put them
        top = Path(top_run).resolve()
        depth = len(named.parent.parent.parts)
        require(depth < len(top.parents), f"{top_run}/report.json: levels item {BLOCK} names {named}, above its project")
        named = top.parents[depth] / named
    named = named.resolve()
    given = (Path(slice_run) / "report.json").resolve()
    require(named == given, f"{top_run} was signed off on {named}, not on {given}")


# IR drop

IR_ITEM = re.compile(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")
IR_NOTE = re.compile(r"(VDD|VSS) over its (\d+) pin shapes on (\w+)")


def log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*([0-9.eE+-]+) V\s*$", text, re.M)
    require(match, f"{path} has no line '{label}'")
    return float(match.group(1))


def read_ir(run, report):
    figures = {}
    notes = " ".join(report["checks"].get("ir", {}).get("notes", []))
    sources = {net: (int(count), layer) for net, count, layer in IR_NOTE.findall(notes)}
    supply = None
    for net in SUPPLY_NETS:
        text = check_item(report, run, "ir", f"drop/{net}")
        match = IR_ITEM.match(text)
        require(match, f"{run}/report.json: ir item drop/{net} could not be read: {text}")
        percent, limit, millivolts, place, x, y = match.groups()
        require(net in sources, f"{run}/report.json: the ir notes do not name the supply pins of {net}")

        # Read the solver's log and pin voltages
        log_path = Path(run) / "ir" / f"{net}.log"
        log = read_text(log_path)
        if net == "VDD":
            supply = log_value(log, "Supply voltage", log_path)
            require(supply > 0, f"{log_path}: supply voltage {supply}")
        require(supply is not None, f"{run}/ir: VSS read before VDD")
        worst_log = log_value(log, "Worstcase IR drop", log_path) * 1e3
        csv_path = Path(run) / "ir" / f"{net}.voltage.csv"
        require(csv_path.is_file(), f"missing file {csv_path}")
        with open(csv_path, newline="") as file:
            rows = csv.DictReader(file)
            require(rows.fieldnames and "Voltage" in rows.fieldnames, f"{csv_path} has no Voltage column")
            voltages = [float(row["Voltage"]) for row in rows]
        require(voltages, f"{csv_path} holds no pin")
        worst = (supply - min(voltages) if net == "VDD" else max(voltages)) * 1e3
        worst_percent = worst / (supply * 1e3) * 100
        for source, value in ((f"ir/{net}.log", worst_log), ("report.json", float(millivolts))):
            require(abs(worst - value) <= max(IR_LOG_TOLERANCE_MV, 0.006 * value),
                    f"{run}: ir/{net}.voltage.csv gives {worst:.3f} mV, {source} {value:.3f} mV")
        require(abs(worst_percent - float(percent)) <= IR_TOLERANCE_PCT,
                f"{run}: ir/{net}.voltage.csv gives {worst_percent:.5f} %, report.json {percent} %")
        figures[net] = {
            "percent": float(percent), "limit": float(limit), "millivolts": worst,
            "pins": sources[net][0], "layer": sources[net][1],
        }
        progress(f"{run_name(run)} {net}: {float(percent):.3f} % ({worst:.2f} mV) at {place} ({x}, {y}), "
                 f"limit {limit} %, {len(voltages)} pins")
    return supply, figures


# Figures of the sessions

def read_records(path):
    records = collections.defaultdict(list)
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        records[fields[0]].append(fields[1:])
    return records


def read_layout(path):
    records = read_records(path)
    for kind in ("database", "die", "layer", "pin", "abstract", "macro"):
        require(records.get(kind), f"{path} has no {kind} record")
    return records


def read_latency(path, corner):
    records = read_records(path)
    for kind in ("session", "latency", "port"):
        require(records.get(kind), f"{path} has no {kind} record")
    require(records["session"][0][0] == corner, f"{path} holds corner {records['session'][0][0]}, not {corner}")
    return records


def read_lef_obstructions(path, macro):
    text = read_text(path)
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    require(match, f"{path} has no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    require(size, f"{path}: MACRO {macro} has no SIZE")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    require(obstruction, f"{path}: MACRO {macro} has no OBS")
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
    require(layers, f"{path}: the OBS of {macro} names no layer")
    return (float(size.group(1)), float(size.group(2))), set(layers)


# Table output

def number(value, digits):
    return f"{value:,.{digits}f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        require(len(row) == len(header), f"table '{title}': a row of {len(row)} cells under {len(header)} headings")
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def part(name, lines):
    return [f".. figures: {name}", ""] + lines + ["", ".. figures: end", ""]


# Die and pins

def die_figures(layout, report, top_run):
    x0, y0, x1, y1 = (float(value) for value in layout["die"][0])
    width, height = x1 - x0, y1 - y0
    for name, value in (("die_width_um", width), ("die_height_um", height)):
        signed = figure(report, top_run, name)
        require(abs(signed - value) < 0.001,
                f"the database's die ({width:.3f} x {height:.3f} um) is not {run_name(top_run)}'s ({name} {signed})")
    return x0, y0, x1, y1


def pin_edge(box, die):
    x0, y0, x1, y1 = box
    if math.isclose(y1, die[3]):
        return "north"
    if math.isclose(y0, die[1]):
        return "south"
    if math.isclose(x0, die[0]):
        return "west"
    if math.isclose(x1, die[2]):
        return "east"
    return None


def port_group(names):
    bases = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
    if len(bases) > 1:
        return f"``{bases[0].split('_')[0]}_*``"
    indices = [int(match.group(1)) for name in names if (match := re.search(r"\[(\d+)\]$", name))]
    if indices:
        return f"``{bases[0]}[{max(indices)}:{min(indices)}]``"
    return f"``{bases[0]}``"


def pin_rows(layout, die):
    groups = collections.defaultdict(list)
    for name, kind, layer, *box in layout["pin"]:
        if kind in ("POWER", "GROUND"):
            continue
        box = tuple(float(value) for value in box)
        edge = pin_edge(box, die)
        require(edge, f"pin {name} ({layer} {box}) lies on no edge of the die")
        prefix = re.sub(r"\[\d+\]$", "", name).split("_")[0]
        groups[(prefix, edge, layer)].append((name, box))

    rows = []
    for (prefix, edge, layer), pins in groups.items():
        along = [(box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2 for _, box in pins]
        sizes = {(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for _, box in pins}
        ports = {name for name, _ in pins}
        span = number(min(along), 3) if len(pins) == 1 else f"{number(min(along), 3)} to {number(max(along), 3)}"
        size = ", ".join(f"{width:.3f} x {height:.3f}" for width, height in sorted(sizes))
        rows.append((EDGES.index(edge), min(along),
                     [port_group(ports), str(len(pins)), edge.capitalize(), layer, span, size]))
    return [row for _, _, row in sorted(rows)], {edge for (_, edge, _) in groups}


# Supply straps

def strap_rows(layout, directions):
    groups = collections.defaultdict(list)
    counts = collections.Counter()
    for name, kind, layer, *box in layout["pin"]:
        if kind not in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = (float(value) for value in box)
        require(layer in directions, f"supply pin {name} on {layer}, which is no routing layer")
        if directions[layer] == "vertical":
            width, start, end, place = x1 - x0, y0, y1, (x0 + x1) / 2
        else:
            width, start, end, place = y1 - y0, x0, x1, (y0 + y1) / 2
        groups[(name, layer, round(width, 3), round(start, 3), round(end, 3))].append(place)
        counts[(name, layer)] += 1
    require(groups, "the database has no supply pin")

    rows = []
    for (name, layer, width, start, end), places in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
        places.sort()
        if len(places) > 3:
            gaps = collections.Counter(round(b - a, 3) for a, b in zip(places, places[1:]))
            pitch, regular = gaps.most_common(1)[0]
            spacing = f"{number(pitch, 3)} pitch, {number(places[0], 3)} to {number(places[-1], 3)}"
            if regular != len(places) - 1:
                spacing += f" ({len(places) - 1 - regular} gaps differ)"
        else:
            spacing = "at " + ", ".join(number(place, 3) for place in places)
        rows.append([name, layer, directions[layer].capitalize(), number(width, 3), str(len(places)),
                     f"{number(start, 3)} to {number(end, 3)}", spacing])
    return rows, counts


# Clock figures

def sdc_limits(run, corner, clocks, period_ns):
    path = Path(run) / "timing" / "func" / corner / "effective.sdc"
    text = read_text(path)
    period = re.search(r"^create_clock -name clk -period ([0-9.]+) ", text, re.M)
    require(period and abs(float(period.group(1)) - period_ns) < 1e-6,
            f"{path}: the period of clk is not the run's {period_ns} ns, so its unit is not ns")
    design = re.findall(r"^set_max_transition ([0-9.]+) \[current_design\]", text, re.M)
    figures = {}
    for clock in clocks:
        limits = [float(value) for value in design]
        limits += [float(value) for value in re.findall(
            rf"^set_max_transition ([0-9.]+) \[get_(?:clocks|ports) \{{{clock}\}}\]", text, re.M)]
        require(limits, f"{path} sets no transition limit that applies to {clock}")
        driver = re.search(rf"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{{{clock}\}}\]$", text, re.M)
        require(driver, f"{path} sets no driving cell on {clock}")
        figures[clock] = (min(limits) * 1e3, driver.group(1))
    return figures


def summary(parts):
    total = sum(count for count, *_ in parts)
    return (total, min(low for _, low, _, _ in parts),
            sum(count * mean for count, _, mean, _ in parts) / total, max(high for *_, high in parts))


def latency_rows(sessions, top_report, top_run):
    rows = []
    checked = []
    clocks = sorted({clock for records in sessions.values() for _, clock, *_ in records["latency"]})
    for clock in clocks:
        for corner, records in sessions.items():
            populations = collections.defaultdict(list)
            for _, name, group, count, low, mean, high in records["latency"]:
                if name == clock:
                    kind = "top" if group == TOP else "slices"
                    populations[kind].append((int(count), float(low), float(mean), float(high)))
            require(populations.get("top"), f"{corner}: no register of the top on {clock}")

            # The top's registers alone are what sign-off averages
            signed = figure(top_report, top_run, f"clock_arrival_{clock}_func_{corner}_ns") * 1e3
            count, _, mean, _ = populations["top"][0]
            require(abs(mean - signed) <= ARRIVAL_TOLERANCE_PS,
                    f"{corner}: the top's {count} {clock} registers average {mean:.2f} ps flat, "
                    f"but {run_name(top_run)} gives {signed:.2f} ps")
            checked.append(f"{clock} {corner} {mean:.2f}/{signed:.2f} ps")

            names = {"top": "The top's registers",
                     "slices": f"The slices' registers ({len(populations.get('slices', []))} slices)"}
            parts = [(names[kind], summary(populations[kind])) for kind in ("top", "slices") if kind in populations]
            if len(parts) > 1:
                parts.append(("All registers", summary([item for kind in populations for item in populations[kind]])))
            for label, (count, low, mean, high) in parts:
                rows.append([f"``{clock}``", f"{corner} ({CORNER_NAMES[corner]})", label, f"{count:,}",
                             number(low, 1), number(mean, 1), number(high, 1)])
    progress("flat mean of the top's registers against the run's: " + ", ".join(checked))
    return rows


def port_rows(sessions, top_run, top_report):
    rows = []
    period = figure(top_report, top_run, "period_clk_ns")
    for corner, records in sessions.items():
        clocks = sorted({clock for _, clock, *_ in records["port"]})
        limits = sdc_limits(top_run, corner, clocks, period)
        for _, clock, port, total_min, total_max, wire, slew in sorted(records["port"], key=lambda record: record[1]):
            limit, driver = limits[clock]
            rows.append([f"``{port}``", f"{corner} ({CORNER_NAMES[corner]})",
                         f"{float(total_min):.2f} to {float(total_max):.2f}", f"{float(wire):.2f}",
                         f"{float(slew):.1f} (``{driver}``)", number(limit, 0)])
    return sorted(rows, key=lambda row: row[0])


# Layers

def layer_rows(layout, directions, top_report, slice_report, top_run, slice_run, top_obstructed, slice_obstructed):
    supply = collections.Counter()
    for _, layer, count in layout.get("supply_wires", []):
        supply[layer] += int(count)
    pins = collections.Counter(layer for _, _, layer, *_ in layout["pin"])
    rows = []
    free = []
    for layer in directions:
        top_wire = figure(top_report, top_run, f"wire_length_{layer}_um")
        slice_wire = figure(slice_report, slice_run, f"wire_length_{layer}_um")
        used = top_wire > 0 or supply[layer] > 0 or pins[layer] > 0 or layer in top_obstructed
        if not used:
            free.append(layer)
        rows.append([layer, directions[layer].capitalize(), number(top_wire, 0), number(slice_wire, 0),
                     f"{supply[layer]:,}", f"{pins[layer]:,}", "Yes" if layer in top_obstructed else "No",
                     "Yes" if layer in slice_obstructed else "No"])
    return rows, free


def main():
    parser = argparse.ArgumentParser(description="Tables of the block's physical figures")
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layout", required=True, help="figures of the layout session")
    parser.add_argument("--latency", required=True, nargs="+", help="CORNER=FILE, figures of each timing session")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    slice_run, top_run = arguments.slice_run, arguments.top_run
    slice_name, top_name = run_name(slice_run), run_name(top_run)
    progress(f"reading {slice_run} and {top_run}")
    slice_report = read_report(slice_run, BLOCK)
    top_report = read_report(top_run, TOP)
    check_pairing(top_report, top_run, slice_run)

    # Read the layout session's figures
    layout = read_layout(arguments.layout)
    require(Path(layout["database"][0][0]).resolve() == Path(arguments.top_db).resolve(),
            f"{arguments.layout} was read from {layout['database'][0][0]}, not {arguments.top_db}")
    die = die_figures(layout, top_report, top_run)
    directions = {name: direction for name, direction in layout["layer"]}
    macros = layout["macro"]
    require(all(master == BLOCK for _, master, *_ in macros), f"the database holds blocks other than {BLOCK}")

    # Read the timing sessions
    sessions = {}
    for pair in arguments.latency:
        corner, _, path = pair.partition("=")
        require(corner in CORNER_NAMES and path, f"--latency takes CORNER=FILE with a corner of {list(CORNER_NAMES)}: {pair}")
        sessions[corner] = read_latency(path, corner)
        slices = sessions[corner]["session"][0][2].split(",")
        require(len(slices) == len(macros),
                f"{path}: {len(slices)} slices timed flat, but the database places {len(macros)}")

    # Read the IR drop
    supply, slice_ir = read_ir(slice_run, slice_report)
    _, top_ir = read_ir(top_run, top_report)
    straps, strap_counts = strap_rows(layout, directions)
    for net in SUPPLY_NETS:
        count = strap_counts.get((net, top_ir[net]["layer"]), 0)
        require(count == top_ir[net]["pins"],
                f"the database has {count} {net} pin shapes on {top_ir[net]['layer']}, "
                f"{top_name}'s IR drop was fed over {top_ir[net]['pins']}")

    # Read the abstracts' obstructions
    top_abstract = layout["abstract"][0][0]
    top_size, top_obstructed = read_lef_obstructions(top_abstract, TOP)
    require(abs(top_size[0] - (die[2] - die[0])) < 0.001 and abs(top_size[1] - (die[3] - die[1])) < 0.001,
            f"{top_abstract}: SIZE {top_size} is not the die")
    _, slice_obstructed = read_lef_obstructions(arguments.slice_lef, BLOCK)

    pins, pin_edges = pin_rows(layout, die)
    clock_pins = port_rows(sessions, top_run, top_report)
    latency = latency_rows(sessions, top_report, top_run)
    layers, free = layer_rows(layout, directions, top_report, slice_report, top_run, slice_run,
                              top_obstructed, slice_obstructed)
    require(free, "the block leaves no routing layer free")

    # Write the tables
    width, height = die[2] - die[0], die[3] - die[1]
    lines = [
        ".. Generated by make physical-figures (scripts/physical_figures.tcl and",
        "   scripts/physical_figures.py). Do not edit: run the target again.",
        f"   Sign-off runs: {shown(slice_run)}, {shown(top_run)}",
        f"   Routed top: {shown(arguments.top_db)}",
        f"   Slice abstract: {shown(arguments.slice_lef)}",
        f"   Constraints: {shown(arguments.sdc)}",
        "",
    ]
    lines += part("outline", table(
        f"Die outline, from the routed top of {top_name}", ["Figure", "Value"],
        [["Width x height", f"{number(width, 3)} x {number(height, 3)} um"],
         ["Lower left corner", f"({number(die[0], 3)}, {number(die[1], 3)})"],
         ["Slices", f"{len(macros)} instances of ``{BLOCK}``, x from "
                    f"{number(min(float(m[2]) for m in macros), 3)} to {number(max(float(m[4]) for m in macros), 3)}, "
                    f"y from {number(min(float(m[3]) for m in macros), 3)} to {number(max(float(m[5]) for m in macros), 3)}"],
         ["Edges without pins", ", ".join(edge.capitalize() for edge in EDGES if edge not in pin_edges) or "None"]],
        [30, 70]))
    lines += part("pins", table(
        f"Signal pins, from the routed top of {top_name} (um from the lower left corner)",
        ["Ports", "Pins", "Edge", "Layer", "Along the edge", "Pin size"], pins))
    lines += part("supply", table(
        f"Supply pins, from the routed top of {top_name} (um)",
        ["Net", "Layer", "Direction", "Width", "Straps", "Extent", "Place"], straps))
    ir_rows = []
    for net in SUPPLY_NETS:
        low, high = slice_ir[net], top_ir[net]
        ir_rows.append([net,
                        f"{low['percent']:.3f} ({low['millivolts']:.2f} mV)",
                        f"{high['percent']:.3f} ({high['millivolts']:.2f} mV)",
                        f"{low['percent'] + high['percent']:.3f} ({low['millivolts'] + high['millivolts']:.2f} mV)",
                        f"{low['limit']:g} + {high['limit']:g} = {low['limit'] + high['limit']:g}",
                        f"{high['pins']} shapes on {high['layer']}"])
    lines += part("ir", table(
        f"Static IR drop in % of {supply:g} V, slice from {slice_name} and top from {top_name}",
        ["Net", "Slice (%)", "Top (%)", "Together (%)", "Limit (%)", "Top's ideal supply"], ir_rows))
    lines += part("clock-pins", table(
        f"Clock pins, flat timing of {top_name} with {slice_name}, and the transition limit of {top_name}",
        ["Pin", "Corner", "Input capacitance (fF)", "Of which wire (fF)", "Slew at the pin (ps), driver",
         "Transition limit (ps)"], clock_pins))
    lines += part("insertion-delay", table(
        f"Insertion delay (ps) from the clock pin, flat timing of {top_name} with {slice_name}",
        ["Clock", "Corner", "Sinks", "Count", "Min", "Mean", "Max"], latency))
    lines += part("layers", table(
        f"Routing layers, wires from {top_name} and {slice_name}, shapes from the routed top",
        ["Layer", "Direction", "Top's wires (um)", "A slice's wires (um)", "Top's supply shapes",
         "Top's pins", "Top's abstract obstructs", "Slice's LEF obstructs"], layers)
        + ["", f"Layers that the block leaves free: {', '.join(free)}."])

    output = Path(arguments.output)
    partial = output.with_name(output.name + ".part")
    partial.write_text("\n".join(lines).rstrip() + "\n")
    os.replace(partial, output)
    progress(f"tables written to {output}")


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        print(f"PHYSICAL FIGURES FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, KeyError, IndexError) as error:
        print(f"PHYSICAL FIGURES FAIL: an input could not be read ({type(error).__name__}: {error})", file=sys.stderr)
        sys.exit(1)
    print("PHYSICAL FIGURES PASS")
