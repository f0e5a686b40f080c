#!/usr/bin/env python3
# B0 change tables

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "SS", "fast": "FF"}
ECO_KEYS = ["level", "start", "instances_a0", "budget_pct", "budget_instances", "added", "resized",
            "moved", "removed", "kept_sizes", "changed_instances", "changed_pct", "flops_a0", "flops_b0",
            "clock_changes", "setup_wns_ps", "hold_wns_ps", "slew_violations", "added_names",
            "resized_names", "moved_names", "removed_names"]
TRIAL_KEYS = ["level", "corner", "sdc", "database", "setup_wns_ps", "hold_wns_ps",
              "slew_violating_pins"]
SLEW_TEXT = re.compile(r"^(\d+) pins over; worst (\S+) ([-+0-9.eE]+) ns \(at most ([0-9.eE]+)\)$")


def fail(message):
    print(f"b0-note: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return os.path.abspath(path) if relative.startswith("..") else relative


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {shown(path)}")
    return path


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def digest(path):
    sha = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ECO and trial reports, one key and value a line
def read_report(path, keys):
    report = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"^([a-z0-9_]+):(?: (.*))?$", line)
            if not match:
                fail(f"{shown(path)}:{line_number}: cannot parse '{line}'")
            report[match.group(1)] = (match.group(2) or "").strip()
    missing = [key for key in keys if key not in report]
    if missing:
        fail(f"{shown(path)} misses {', '.join(missing)}")
    return report


def number(path, report, key):
    try:
        return float(report[key])
    except ValueError:
        fail(f"{shown(path)}: {key} is not a number: '{report[key]}'")


# Pin directions of every cell and block the netlists use
def read_lefs(list_file):
    directions = {}
    with open(need(list_file)) as handle:
        lefs = [line.strip() for line in handle if line.strip()]
    for lef in lefs:
        macro = pin = None
        with open(need(lef)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return lefs, directions


# Ports, cells and nets of a flat netlist
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+"
                   r"|\[[^\]]*\]|[(){}.,;:=]", re.S)


def tokens(path):
    text = open(need(path)).read()
    words = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{shown(path)}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        word = match.group(0)
        if not word[0].isspace() and not word.startswith(("//", "/*")):
            words.append((word[1:] if word.startswith("\\") else word, line))
        line += word.count("\n")
        position = match.end()
    return words


def read_netlist(path):
    words = tokens(path)
    ports = set()
    instances = {}
    modules = 0
    index = 0

    def statement_end(start):
        end = start
        while end < len(words) and words[end][0] != ";":
            end += 1
        if end == len(words):
            fail(f"{shown(path)}:{words[start][1]}: statement has no end")
        return end

    while index < len(words):
        word, line = words[index]
        if word == "endmodule":
            index += 1
            continue
        end = statement_end(index)
        statement = [item[0] for item in words[index:end]]
        if word == "module":
            modules += 1
        elif word in ("input", "output", "inout"):
            ports.update(name for name in statement[1:] if name != "," and not name.startswith("["))
        elif word in ("wire", "assign"):
            pass
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            nets = {}
            body = statement[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                    fail(f"{shown(path)}:{line}: cannot parse the pins of {statement[1]}")
                pin = body[position + 1]
                close = position + 3
                while close < len(body) and body[close] != ")":
                    close += 1
                if close == len(body):
                    fail(f"{shown(path)}:{line}: pin {pin} of {statement[1]} is not closed")
                nets[pin] = "".join(body[position + 3:close])
                position = close + 1
            instances[statement[1]] = (statement[0], nets)
        else:
            fail(f"{shown(path)}:{line}: cannot parse the statement '{' '.join(statement[:6])}'")
        index = end + 1
    if modules != 1:
        fail(f"{shown(path)} holds {modules} modules, not the one of a flat netlist")
    return ports, instances


def port_of(net, ports):
    return net.split("[")[0] in ports


# Figures of a sign-off run
def read_run(path):
    report_file = need(os.path.join(path, "report.json"))
    try:
        with open(report_file) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{shown(report_file)}: {error}")
    for key in ("name", "top", "verdict", "figures", "checks", "inputs"):
        if key not in report:
            fail(f"{shown(report_file)} has no '{key}'")
    run = {"file": report_file, "label": os.path.basename(os.path.normpath(path)), "report": report}
    figures = report["figures"]
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        values = [value for key, value in figures.items()
                  if re.fullmatch(rf"{kind}_slack_\w+_{corner}_ns", key)]
        if not values:
            fail(f"{shown(report_file)} has no {kind} slack at {corner}")
        run[f"{kind}_ps"] = 1000 * min(values)
    items = report["checks"].get("electrical", {}).get("items", [])
    for corner in CORNERS.values():
        slews = [item for item in items if re.fullmatch(rf"slew/\w+/{corner}", item.get("name", ""))]
        if not slews:
            fail(f"{shown(report_file)} has no transition check at {corner}")
        over = worst = limit = None
        for item in slews:
            match = SLEW_TEXT.match(item.get("text", ""))
            if not match:
                fail(f"{shown(report_file)}: cannot parse {item['name']}: '{item.get('text', '')}'")
            over = max(over or 0, int(match.group(1)))
            worst = max(worst or 0.0, 1000 * float(match.group(3)))
            limit = 1000 * float(match.group(4))
        run[f"slew_over_{corner}"] = over
        run[f"slew_worst_{corner}"] = worst
        run[f"slew_limit_{corner}"] = limit
    return run


def judged(run, path, what):
    if digest(path) not in run["report"]["inputs"].values():
        fail(f"run {run['label']} did not judge this {what} ({shown(path)}): its checksum is not among the run's inputs")


def level_data(level, a0_results, b0_results, a0_run_dir, b0_run_dir, config, sources):
    # Read the ECO's reports
    print(f"b0-note: {level}: reading the ECO's reports in {shown(b0_results)}")
    eco_file = os.path.join(b0_results, "b0_eco.txt")
    eco = read_report(eco_file, ECO_KEYS)
    sources.append(eco_file)
    if eco["level"] != level:
        fail(f"{shown(eco_file)} is the report of {eco['level']}, not {level}")
    if not same_file(eco["start"], os.path.join(a0_results, "6_final.odb")):
        fail(f"{shown(eco_file)} started from {eco['start']}, not from {shown(a0_results)}/6_final.odb")
    reports = {}
    for stage, results in (("trial", a0_results), ("check", b0_results)):
        for corner in CORNERS:
            path = os.path.join(b0_results, f"b0_{stage}_{corner}.txt")
            report = read_report(path, TRIAL_KEYS)
            sources.append(path)
            if report["level"] != level or report["corner"] != corner:
                fail(f"{shown(path)} is of {report['level']} at {report['corner']}, not {level} at {corner}")
            if not same_file(report["database"], os.path.join(results, "6_final.odb")):
                fail(f"{shown(path)} timed {report['database']}, not {shown(results)}/6_final.odb")
            reports[stage, corner] = (path, report)

    # Compare the netlists
    print(f"b0-note: {level}: comparing the A0 and B0 netlists")
    lef_list = os.path.join(a0_results, "3_place.lefs")
    lefs, directions = read_lefs(lef_list)
    sources.append(lef_list)
    a0_netlist = os.path.join(a0_results, "6_final.v")
    b0_netlist = os.path.join(b0_results, "6_final.v")
    _, a0_instances = read_netlist(a0_netlist)
    ports, b0_instances = read_netlist(b0_netlist)
    sources.extend([a0_netlist, b0_netlist])
    found = {
        "added": sorted(set(b0_instances) - set(a0_instances)),
        "removed": sorted(set(a0_instances) - set(b0_instances)),
        "resized": sorted(name for name in set(a0_instances) & set(b0_instances)
                          if a0_instances[name][0] != b0_instances[name][0]),
    }
    for kind, names in found.items():
        listed = sorted(eco[f"{kind}_names"].split())
        if listed != names or int(eco[kind]) != len(names):
            extra = sorted(set(names) - set(listed))[:5]
            lost = sorted(set(listed) - set(names))[:5]
            fail(f"{level}: the netlists and {shown(eco_file)} disagree on the {kind} instances "
                 f"(netlists only: {extra}, report only: {lost}, count {eco[kind]})")

    def nets(instances, name, direction):
        cell, pins = instances[name]
        if cell not in directions:
            fail(f"{level}: cell {cell} of {name} is in none of the LEFs of {shown(lef_list)}")
        result = []
        for pin, net in sorted(pins.items()):
            if pin not in directions[cell]:
                fail(f"{level}: pin {pin} of {name} is not in the LEF of {cell}")
            if directions[cell][pin] == direction and net:
                result.append(net)
        return result

    # Describe each added and resized instance
    changes = {"added": [], "resized": []}
    for name in found["added"]:
        cell, pins = b0_instances[name]
        changes["added"].append({
            "name": name, "cell": cell,
            "inputs": nets(b0_instances, name, "INPUT"), "outputs": nets(b0_instances, name, "OUTPUT"),
            "ports": sorted(net for net in pins.values() if port_of(net, ports)),
        })
    for name in found["resized"]:
        cell, pins = b0_instances[name]
        outputs = nets(b0_instances, name, "OUTPUT")
        a0_outputs = nets(a0_instances, name, "OUTPUT")
        changes["resized"].append({
            "name": name, "a0_cell": a0_instances[name][0], "cell": cell, "outputs": outputs,
            "a0_outputs": a0_outputs if a0_outputs != outputs else [],
            "ports": sorted(net for net in pins.values() if port_of(net, ports)),
        })

    # Check the runs' DEFs
    print(f"b0-note: {level}: reading sign-off runs {shown(a0_run_dir)} and {shown(b0_run_dir)}")
    a0_run = read_run(a0_run_dir)
    b0_run = read_run(b0_run_dir)
    sources.extend([a0_run["file"], b0_run["file"]])
    for run in (a0_run, b0_run):
        if run["report"]["top"] != level:
            fail(f"run {run['label']} signs off {run['report']['top']}, not {level}")
    a0_def = os.path.join(a0_results, "6_final.def")
    b0_def = os.path.join(b0_results, "6_final.def")
    judged(a0_run, a0_def, "A0 DEF")
    judged(b0_run, b0_def, "B0 DEF")
    judged(b0_run, a0_def, "A0 DEF, the start of its frozen check")
    if a0_run["report"]["name"] != level:
        fail(f"run {a0_run['label']} is of {a0_run['report']['name']}, not of A0's signoff/{level}.toml")
    if digest(b0_def) in a0_run["report"]["inputs"].values():
        fail(f"run {a0_run['label']} judged the B0 DEF ({shown(b0_def)}), not A0's")
    sources.extend([a0_def, b0_def])

    # Collect the frozen items
    with open(need(config), "rb") as handle:
        try:
            keep = tomllib.load(handle).get("frozen", {}).get("keep", [])
        except tomllib.TOMLDecodeError as error:
            fail(f"{shown(config)}: {error}")
    sources.append(config)
    if not keep:
        fail(f"{shown(config)} freezes nothing")
    if b0_run["report"]["name"] != os.path.splitext(os.path.basename(config))[0]:
        fail(f"run {b0_run['label']} is of {b0_run['report']['name']}, not of {shown(config)}")
    frozen_items = {item.get("name"): item for item in b0_run["report"]["checks"].get("frozen", {}).get("items", [])}
    frozen = []
    for item in keep:
        if item not in frozen_items:
            fail(f"run {b0_run['label']} did not judge the frozen item {item} of {shown(config)}")
        frozen.append((literal(item), frozen_items[item]["status"], frozen_items[item].get("text", "")))
    # Compare the runs' design inputs
    design = {}
    for run in (a0_run, b0_run):
        design[run["label"]] = {key: value for key, value in run["report"]["inputs"].items()
                                if key.startswith(("rtl/", "model/", "build/synth/"))}
    if not design[a0_run["label"]]:
        fail(f"run {a0_run['label']} lists no RTL or synthesized netlist among its inputs")
    differ = sorted(key for key in set(design[a0_run["label"]]) | set(design[b0_run["label"]])
                    if design[a0_run["label"]].get(key) != design[b0_run["label"]].get(key))
    if differ:
        frozen.append(("RTL and synthesized netlist", "differ",
                       f"{len(differ)} files differ from {a0_run['label']}: {', '.join(differ[:5])}"))
    else:
        frozen.append(("RTL and synthesized netlist", "same",
                       f"the {len(design[a0_run['label']])} files of {a0_run['label']}"))
    # Add the equivalence of the layout netlist
    equiv = {item.get("name"): item for item in b0_run["report"]["checks"].get("equiv", {}).get("items", [])}
    if "outputs" not in equiv or "registers" not in equiv:
        fail(f"run {b0_run['label']} has no equivalence of outputs and registers")
    proved = []
    for name in ("outputs", "registers"):
        match = re.match(r"^(\d+) of (\d+) ", equiv[name].get("text", ""))
        if not match:
            fail(f"run {b0_run['label']}: cannot parse its equivalence of {name}: '{equiv[name].get('text', '')}'")
        proved.append(f"{match.group(1)} of {match.group(2)} {name}")
    status = "pass" if equiv["outputs"]["status"] == equiv["registers"]["status"] == "pass" else "fail"
    frozen.append(("Layout netlist against the synthesized one", status, f"{' and '.join(proved)} proved equal"))
    frozen_figures = b0_run["report"]["checks"]["frozen"].get("figures", {})
    if "nets_rerouted" not in frozen_figures:
        fail(f"run {b0_run['label']} has no nets_rerouted figure in its frozen check")

    return {"level": level, "eco": eco, "eco_file": eco_file, "reports": reports, "changes": changes,
            "a0_run": a0_run, "b0_run": b0_run, "frozen": frozen,
            "rerouted": int(frozen_figures["nets_rerouted"]["value"]), "config": config}


# Tables
def literal(text):
    return f"``{text}``" if text else ""


def names(values):
    return ", ".join(literal(value) for value in values)


def ps(value):
    return f"{value:+.1f}"


def table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}".rstrip())
    lines.append("")
    return lines


def part(name, lines):
    return [f".. b0-note {name} begins", ""] + lines + [f".. b0-note {name} ends", ""]


def write_note(levels, out, target, sources):
    header = [f".. Generated by make {target} (eco/b0_note.py). Do not edit it by hand, run make {target}",
              "   again. Made from these files (SHA-256, first 12 digits):", ""]
    for path in dict.fromkeys(sources):
        header.append(f"   {digest(path)[:12]}  {shown(path)}")
    header.append("")

    # Write the note's tables
    runs = []
    for data in levels:
        for stepping, run in (("A0", data["a0_run"]), ("B0", data["b0_run"])):
            runs.append([literal(data["level"]), stepping, run["label"], run["report"]["verdict"]])
    body = part("runs", table("Sign-off runs", ["Level", "Stepping", "Run", "Verdict"], runs))

    rows = [[item] + [f"{status}, {text}" for data in levels
                      for name, status, text in data["frozen"] if name == item]
            for item in dict.fromkeys(name for data in levels for name, _, _ in data["frozen"])]
    if any(len(row) != len(levels) + 1 for row in rows):
        fail("the levels' [frozen] sections keep different items")
    body += part("frozen", table("Frozen items as the B0 runs judged them",
                                 ["Item"] + [data["b0_run"]["label"] for data in levels], rows))

    def eco_row(label, value):
        return [label] + [value(data) for data in levels]

    counts = [
        eco_row("A0 instances", lambda data: f"{int(data['eco']['instances_a0']):,}"),
        eco_row("Budget, instances", lambda data: f"{int(data['eco']['budget_instances']):,} "
                                                  f"({data['eco']['budget_pct']}%)"),
        eco_row("Added", lambda data: data["eco"]["added"]),
        eco_row("Resized", lambda data: data["eco"]["resized"]),
        eco_row("Moved", lambda data: data["eco"]["moved"]),
        eco_row("Removed", lambda data: data["eco"]["removed"]),
        eco_row("Changed, share of A0", lambda data: f"{data['eco']['changed_instances']} "
                                                     f"({data['eco']['changed_pct']}%)"),
        eco_row("Resizes taken back to fit in place", lambda data: data["eco"]["kept_sizes"]),
        eco_row("Flops, A0 and B0", lambda data: f"{int(data['eco']['flops_a0']):,} and "
                                                 f"{int(data['eco']['flops_b0']):,}"),
        eco_row("Clock nets or cells changed", lambda data: data["eco"]["clock_changes"]),
        eco_row("Nets rerouted", lambda data: f"{data['rerouted']} ({data['b0_run']['label']})"),
        eco_row("Setup WNS after the ECO (ps)",
                lambda data: ps(number(data["eco_file"], data["eco"], "setup_wns_ps"))),
        eco_row("Hold WNS after the ECO (ps)",
                lambda data: ps(number(data["eco_file"], data["eco"], "hold_wns_ps"))),
        eco_row("Pins over the transition limit after the ECO", lambda data: data["eco"]["slew_violations"]),
    ]
    body += part("counts", table("ECO changes, from b0_eco.txt",
                                 ["Figure"] + [literal(data["level"]) for data in levels], counts))

    instances = []
    for data in levels:
        added = [[literal(item["name"]), literal(item["cell"]), names(item["inputs"]), names(item["outputs"]),
                  names(item["ports"])] for item in data["changes"]["added"]]
        resized = [[literal(item["name"]), literal(item["a0_cell"]), literal(item["cell"]),
                    names(item["outputs"]) + (f" (A0: {names(item['a0_outputs'])})" if item["a0_outputs"] else ""),
                    names(item["ports"])] for item in data["changes"]["resized"]]
        if added:
            instances += table(f"Instances added in ``{data['level']}``",
                               ["Instance", "Cell", "Input net", "Output net", "Port"], added, [18, 22, 20, 20, 20])
        if resized:
            instances += table(f"Instances resized in ``{data['level']}``",
                               ["Instance", "A0 cell", "B0 cell", "Output net", "Port"], resized, [18, 22, 22, 20, 18])
    body += part("instances", instances)

    figures = []
    for data in levels:
        a0, b0 = data["a0_run"], data["b0_run"]
        trial = {corner: data["reports"]["trial", corner] for corner in CORNERS}
        check = {corner: data["reports"]["check", corner] for corner in CORNERS}

        def report_figure(reports, corner, key):
            path, report = reports[corner]
            return number(path, report, key)

        def sdc_of(reports):
            return literal(shown(reports["slow"][1]["sdc"]))

        def run_sdc(run):
            files = [key for key in run["report"]["inputs"] if key.endswith(".sdc") and not key.startswith("build/")]
            return ", ".join(literal(name) for name in sorted(files)) or "not listed"

        rows = [
            ["Database", "A0", "A0", "B0", "B0"],
            ["Constraints", run_sdc(a0), sdc_of(trial), sdc_of(check), run_sdc(b0)],
            ["Setup WNS at SS (ps)", ps(a0["setup_ps"]), ps(report_figure(trial, "slow", "setup_wns_ps")),
             ps(report_figure(check, "slow", "setup_wns_ps")), ps(b0["setup_ps"])],
            ["Hold WNS at FF (ps)", ps(a0["hold_ps"]), ps(report_figure(trial, "fast", "hold_wns_ps")),
             ps(report_figure(check, "fast", "hold_wns_ps")), ps(b0["hold_ps"])],
        ]
        for corner, name in CORNERS.items():
            rows.append([f"Pins over the transition limit at {name}", str(a0[f"slew_over_{name}"]),
                         trial[corner][1]["slew_violating_pins"], check[corner][1]["slew_violating_pins"],
                         str(b0[f"slew_over_{name}"])])
        for corner, name in CORNERS.items():
            rows.append([f"Worst transition at {name} (ps)",
                         f"{a0[f'slew_worst_{name}']:.1f} of {a0[f'slew_limit_{name}']:.0f}",
                         "not reported", "not reported",
                         f"{b0[f'slew_worst_{name}']:.1f} of {b0[f'slew_limit_{name}']:.0f}"])
        figures += table(f"Timing of ``{data['level']}``, A0 against B0",
                         ["Figure", f"A0 sign-off, {a0['label']}", "B0 trial, b0_trial_slow and _fast",
                          "B0 check, b0_check_slow and _fast", f"B0 sign-off, {b0['label']}"],
                         rows, [24, 19, 19, 19, 19])
    body += part("figures", figures)

    # Replace the note only once it is whole
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    temporary = out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(header + body))
    os.replace(temporary, out)
    print(f"b0-note: wrote {shown(out)}")


def main():
    parser = argparse.ArgumentParser(description="Tables of B0's changes and figures")
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "A0_RESULTS", "B0_RESULTS", "A0_RUN", "B0_RUN", "B0_CONFIG"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="b0-note")
    arguments = parser.parse_args()
    sources = []
    levels = [level_data(*level, sources) for level in arguments.level]
    write_note(levels, arguments.out, arguments.target, sources)


if __name__ == "__main__":
    main()
