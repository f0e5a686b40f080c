#!/usr/bin/env python3
# 1.2 GHz grade tables

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTE = "g1200-note"
CORNERS = ("SS", "TT", "FF")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ARRIVAL = re.compile(r"clock_arrival_(\w+?)_func_(SS|TT|FF)_ns")


def fail(message):
    print(f"{NOTE}: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def warn(message):
    print(f"{NOTE}: WARNING: {message}", file=sys.stderr)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return os.path.abspath(path) if relative.startswith("..") else relative


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {shown(path)}")
    if os.path.getsize(path) == 0:
        fail(f"empty input {shown(path)}")
    return path


digests = {}


def digest(path):
    key = os.path.realpath(need(path))
    if key not in digests:
        sha = hashlib.sha256()
        try:
            with open(key, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
        except OSError as error:
            fail(f"cannot read {shown(path)}: {error.strerror}")
        digests[key] = sha.hexdigest()
    return digests[key]


# Sign-off runs, each a folder or FOLDER=NAME
def split_run(argument):
    folder, equals, name = argument.rpartition("=")
    if not equals or "/" in name:
        return argument, ""
    if not name or not folder:
        fail(f"'{argument}' is neither a run folder nor FOLDER=NAME")
    return folder, name


def read_run(folder, name, level):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        fail(f"cannot read {shown(path)}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{shown(path)} has no table of figures")
    for key in ("name", "verdict"):
        if key not in report:
            fail(f"{shown(path)} has no '{key}'")
    if report.get("top", level) != level:
        fail(f"{shown(path)} signs off {report['top']}, not {level}")
    return {"file": path, "label": name or os.path.basename(os.path.normpath(folder)), "report": report}


def figure(run, key):
    value = run["report"]["figures"].get(key)
    if value is not None and (isinstance(value, bool) or not isinstance(value, (int, float))):
        fail(f"{shown(run['file'])}: figure {key} is not a number: {value!r}")
    return value


# Warn where a run judged another layout than the results beside it.
# The grade's runs may stand in for one another while sign-off is pending,
# so this does not stop the note.
def check_layout(run, results):
    layout = os.path.join(results, "6_final.def")
    inputs = run["report"].get("inputs")
    listed = [value for key, value in inputs.items() if key.endswith(".def")] if isinstance(inputs, dict) else []
    if not listed:
        warn(f"run {run['label']} lists no DEF among its inputs, so its layout is unchecked")
    elif digest(layout) not in listed:
        warn(f"run {run['label']} judged another layout than {shown(layout)}")


# Routed netlists
def read_netlist(path, level):
    try:
        with open(need(path)) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {shown(path)}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if not re.search(rf"\bmodule\s+{re.escape(level)}\b", text):
        fail(f"{shown(path)} holds no module {level}")

    # Count the cells of each threshold voltage
    mix = {"counts": dict.fromkeys(THRESHOLDS.values(), 0), "hold": 0, "other": 0}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell.startswith(PHYSICAL):
            continue
        suffix = SUFFIX.search(cell)
        if not suffix:
            mix["other"] += 1
            continue
        mix["counts"][THRESHOLDS[suffix.group(1)]] += 1
        # Hold buffers as the targets check counts them: the repair's cells
        # named hold and a number, the RTL's registers named hold aside
        if re.match(r"(BUF|HB)", cell) and re.fullmatch(r"\\?hold[0-9]+", match.group(2)):
            mix["hold"] += 1
    mix["total"] = sum(mix["counts"].values())
    if mix["total"] == 0:
        fail(f"{shown(path)} holds no ASAP7 standard cells")
    return mix


# Numbers
def number(value, digits, signed=False):
    return f"{value:{'+' if signed else ''},.{digits}f}"


# Take the change between the values as printed, so that the columns agree
def change(before, after, digits, relative=False):
    delta = round(after, digits) - round(before, digits)
    if round(delta, digits) == 0:
        return number(0, digits)
    text = number(delta, digits, True)
    percent = 100 * delta / before if relative and before else 0
    if abs(percent) >= 1:
        text += f" ({percent:+.1f}%)"
    elif round(percent, 2):
        text += f" ({percent:+.2f}%)"
    return text


def share_change(before, after, before_total, after_total):
    points = 100 * (after / after_total - before / before_total)
    if after == before and round(points, 1) == 0:
        return "0"
    return f"{change(before, after, 0)} (share {number(points, 1, True)} points)"


def share(count, total):
    return f"{count:,} ({100 * count / total:.1f}%)"


def figure_rows(data, specs):
    rows = []
    for label, key, scale, digits, signed, relative in specs:
        values = [figure(data["a0_run"], key), figure(data["grade_run"], key)]
        if values == [None, None]:
            continue
        cells = ["not reported" if value is None else number(value * scale, digits, signed) for value in values]
        delta = "" if None in values else change(values[0] * scale, values[1] * scale, digits, relative)
        rows.append([label] + cells + [delta])
    return rows


# Tables
def table(caption, rows, level):
    if not rows:
        return [f"The runs of ``{level}`` report none of the figures of this table.", ""]
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "   :widths: 40 20 20 20", ""]
    for row in [["Figure", "A0", "1.2 GHz grade", "Change"]] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}".rstrip())
    lines.append("")
    return lines


def part(name, lines):
    return [f".. {NOTE} {name} begins", ""] + lines + [f".. {NOTE} {name} ends", ""]


def timing_specs():
    specs = [("Clock period (ps)", "period_ns", 1000, 1, False, False)]
    for kind in ("Setup", "Hold"):
        for corner in CORNERS:
            specs.append((f"{kind} slack, func mode at {corner} (ps)", f"{kind.lower()}_slack_func_{corner}_ns",
                          1000, 1, True, False))
        specs.append((f"{kind} slack, worst of every mode and corner (ps)", f"{kind.lower()}_slack_ns",
                      1000, 1, True, False))
    return specs


def clock_specs(data):
    clocks = {match.group(1) for run in (data["a0_run"], data["grade_run"])
              for match in map(ARRIVAL.fullmatch, run["report"]["figures"]) if match}
    specs = [(f"Insertion delay of {clock} at {corner} (ps)", f"clock_arrival_{clock}_func_{corner}_ns",
              1000, 1, False, False)
             for clock in sorted(clocks, key=lambda name: (name != "clk", name)) for corner in CORNERS]
    return specs + [("Clock skew (ps)", "clock_skew_ns", 1000, 1, False, False),
                    ("Port skew (ps)", "port_skew_ns", 1000, 1, False, False),
                    ("Clock slew (ps)", "clock_slew_ps", 1, 1, False, False)]


AREA = [("Synthesized cells", "synth_cells", 1, 0, False, True),
        ("Placed cells", "placed_cells", 1, 0, False, True),
        ("Standard cell area (µm²)", "cell_area_um2", 1, 1, False, True),
        ("Utilisation (%)", "utilisation_pct", 1, 1, False, False),
        ("Wire length (µm)", "wire_length_um", 1, 0, False, True),
        ("Vias", "vias", 1, 0, False, True)]
POWER = [("Total power (mW)", "power_mw", 1, 2, False, True),
         ("Internal power (mW)", "internal_power_mw", 1, 2, False, True),
         ("Switching power (mW)", "switching_power_mw", 1, 2, False, True),
         ("Clock power (mW)", "clock_power_mw", 1, 2, False, True),
         ("Macro power (mW)", "macro_power_mw", 1, 2, False, True),
         ("Leakage power (µW)", "leakage_power_mw", 1000, 1, False, True),
         ("IR drop (mV)", "ir_drop_mv", 1, 2, False, False),
         ("IR drop, share of the supply (%)", "ir_drop_pct", 1, 2, False, False)]
BENCH = [("Query, cycles", "bench_query_cycles", 1, 0, False, False),
         ("Latency, cycles", "bench_latency_cycles", 1, 0, False, False)]


def mix_rows(data):
    a0, grade = data["a0_mix"], data["grade_mix"]
    rows = []
    for name in THRESHOLDS.values():
        before, after = a0["counts"][name], grade["counts"][name]
        rows.append([f"{name} cells", share(before, a0["total"]), share(after, grade["total"]),
                     share_change(before, after, a0["total"], grade["total"])])
    rows.append(["Logic cells", f"{a0['total']:,}", f"{grade['total']:,}",
                 change(a0["total"], grade["total"], 0, True)])
    rows.append(["Hold buffers", share(a0["hold"], a0["total"]), share(grade["hold"], grade["total"]),
                 share_change(a0["hold"], grade["hold"], a0["total"], grade["total"])])
    if a0["other"] or grade["other"]:
        rows.append(["Macros and blocks, not counted above", f"{a0['other']:,}", f"{grade['other']:,}",
                     change(a0["other"], grade["other"], 0)])
    return rows


def write_note(levels, out, target):
    sources = [path for data in levels for path in data["sources"]]
    lines = [f".. Written by make {target} from grade/g1200_note.py. Do not edit it by hand, edit the",
             f"   script or its inputs and run make {target} again. Inputs (SHA-256, first 12 digits):", ""]
    lines += [f"   {digest(path)[:12]}  {shown(path)}" for path in dict.fromkeys(sources)] + [""]

    # Write the runs table
    runs = [[f"``{data['level']}``", build, run["label"], run["report"]["verdict"]]
            for data in levels for build, run in (("A0", data["a0_run"]), ("1.2 GHz grade", data["grade_run"]))]
    runs_table = [".. list-table:: Sign-off runs", "   :header-rows: 1", ""]
    for row in [["Level", "Build", "Run", "Verdict"]] + runs:
        runs_table += [f"   {'* -' if column == 0 else '  -'} {cell}" for column, cell in enumerate(row)]
    lines += part("runs", runs_table + [""])

    # Write one table a level for each section
    sections = [("timing", "Timing of ``{}``", lambda data: figure_rows(data, timing_specs())),
                ("clock", "Clock tree of ``{}``", lambda data: figure_rows(data, clock_specs(data))),
                ("mix", "Threshold voltage mix and hold buffers of ``{}``, from 6_final.v", mix_rows),
                ("area", "Area and routing of ``{}``", lambda data: figure_rows(data, AREA)),
                ("power", "Power of ``{}``", lambda data: figure_rows(data, POWER)),
                ("bench", "Testbench cycles of ``{}``", lambda data: figure_rows(data, BENCH))]
    for name, caption, rows in sections:
        tables = [table(caption.format(data["level"]), rows(data), data["level"]) for data in levels]
        lines += part(name, [line for lines_of_level in tables for line in lines_of_level])

    # Replace the note only once it is whole
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    temporary = out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, out)
    print(f"{NOTE}: wrote {shown(out)}")


def level_data(level, a0_results, grade_results, a0_run, grade_run):
    data = {"level": level, "sources": []}
    for build, title, results, argument in (("a0", "A0", a0_results, a0_run),
                                            ("grade", "grade", grade_results, grade_run)):
        folder, name = split_run(argument)
        print(f"{NOTE}: {level}: reading the {title} run {shown(folder)}")
        run = read_run(folder, name, level)
        check_layout(run, results)
        netlist = os.path.join(results, "6_final.v")
        print(f"{NOTE}: {level}: counting the cells of {shown(netlist)}")
        data[f"{build}_run"] = run
        data[f"{build}_mix"] = read_netlist(netlist, level)
        data["sources"] += [run["file"], netlist]
    return data


def main():
    parser = argparse.ArgumentParser(description="Tables of the 1.2 GHz grade against A0")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "A0_RESULTS", "GRADE_RESULTS", "A0_RUN", "GRADE_RUN"),
                        help="a RUN may be given as FOLDER=NAME to show NAME as the run")
    parser.add_argument("--target", default=NOTE)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    levels = [level_data(*level) for level in arguments.level]
    write_note(levels, arguments.out, arguments.target)


if __name__ == "__main__":
    main()
