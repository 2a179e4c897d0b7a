#!/usr/bin/env python3
"""Split the sign-off power of the slice, the top and the block into its parts."""

import argparse
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.005
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw"]
PARTS = [
    ("fixed", "Fixed macro power (limits)"),
    ("macro_clock", "Macro clock pins"),
    ("clock_tree", "Clock tree (buffers, gates, clock nets)"),
    ("other", "Other logic, macro data pins and leakage"),
]


class Failure(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


def need(condition, message, kind="read"):
    if not condition:
        raise Failure(kind, message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure("read", f"{where}: '{text}' is not a number") from None


# Liberty groups

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def liberty_group(tokens, position, kind, arguments, path):
    group = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
    while True:
        need(position < len(tokens), f"{path}: the file ends inside group {kind}")
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        need(position < len(tokens), f"{path}: the file ends after '{name}'")
        if tokens[position] == ":":
            value = []
            position += 1
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(tokens[position])
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            group["attrs"][name] = " ".join(value).strip('"')
        elif tokens[position] == "(":
            values = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            need(position < len(tokens), f"{path}: unclosed '(' after '{name}'")
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = liberty_group(tokens, position + 1, name, values, path)
                group["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["attrs"][name] = values
        else:
            raise Failure("read", f"{path}: unexpected '{tokens[position]}' after '{name}'")


def energy_scale_pj(library, path):
    voltage = re.fullmatch(r"(\d+(?:\.\d+)?)(m?V)", str(library["attrs"].get("voltage_unit", "")))
    capacitance = library["attrs"].get("capacitive_load_unit")
    need(voltage is not None, f"{path}: no voltage_unit that can be read")
    need(isinstance(capacitance, list) and len(capacitance) == 2 and capacitance[1].lower() in ("pf", "ff"),
         f"{path}: no capacitive_load_unit that can be read")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    picofarads = float(capacitance[0]) * (1.0 if capacitance[1].lower() == "pf" else 1e-3)
    return picofarads * volts * volts


def clock_pin_energy(pin, scale, where):
    energies = []
    for power in pin["groups"]:
        if power["kind"] != "internal_power":
            continue
        need("when" not in power["attrs"], f"{where}: clock energy with a 'when' condition is not handled")
        for edge in ("rise_power", "fall_power"):
            tables = [table for table in power["groups"] if table["kind"] == edge]
            need(len(tables) == 1, f"{where}: no single {edge} table")
            values = [number(value, where) for text in tables[0]["attrs"].get("values", [])
                      for value in text.replace(",", " ").split()]
            need(values, f"{where}: {edge} has no values")
            # A slew-dependent clock energy would need the pin's slew, which the reports do not give.
            need(max(values) - min(values) < 1e-9, f"{where}: {edge} depends on slew ({min(values)} to {max(values)})")
            energies.append(values[0] * scale)
    if not energies:
        return None
    need(len(energies) == 2, f"{where}: {len(energies) // 2} internal_power groups, 1 expected")
    return sum(energies) / 2


def read_macro_views(folder):
    views = {}
    paths = sorted((folder / "power").glob("*.lib"))
    need(paths, f"{folder / 'power'}: no Liberty views of the macros")
    for path in paths:
        tokens = liberty_tokens(path.read_text())
        need(len(tokens) > 3 and tokens[0] == "library" and tokens[1] == "(",
             f"{path}: not a Liberty library")
        close = tokens.index(")")
        library, _ = liberty_group(tokens, close + 2, "library", tokens[2:close], path)
        scale = energy_scale_pj(library, path)
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            name = cell["args"][0]
            pins = {}
            for pin in cell["groups"]:
                if pin["attrs"].get("clock") != "true":
                    continue
                need(pin["kind"] == "pin", f"{path}: clock bus {pin['args']} of {name} is not handled")
                pins[pin["args"][0]] = clock_pin_energy(pin, scale, f"{path}: {name}/{pin['args'][0]}")
            views[name] = pins
    return views


# sign-off outputs

def read_report(folder):
    path = folder / "report.json"
    need(path.is_file(), f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure("read", f"{path}: not JSON ({error})") from None
    power = report.get("checks", {}).get("power")
    need(isinstance(power, dict), f"{path}: no power section under checks")
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        need(isinstance(entry, dict) and isinstance(entry.get("value"), (int, float)),
             f"{path}: power figure {name} missing")
        figures[name] = float(entry["value"])
    need(isinstance(report.get("top"), str), f"{path}: no top")
    return report["top"], figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    need(path.is_file(), f"{path}: missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        need(header == TABLE_HEADER, f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number_, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            need(len(fields) == 6, f"{path}:{number_}: {len(fields)} fields, 6 expected")
            watts = [number(field, f"{path}:{number_}") for field in fields[2:]]
            need(abs(sum(watts[:3]) - watts[3]) <= 1e-15 + 1e-6 * abs(watts[3]),
                 f"{path}:{number_}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], *(value * 1e3 for value in watts[:3])))
    need(rows, f"{path}: no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    need(path.is_file(), f"{path}: missing")
    densities = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number_, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        need(match is not None, f"{path}:{number_}: cannot read '{line[:80]}'")
        densities[match.group(1).replace("\\", "")] = number(match.group(2), f"{path}:{number_}")
    need(densities, f"{path}: no activity lines")
    return densities


def read_fixed(limits):
    need(limits.is_file(), f"{limits}: missing")
    try:
        data = tomllib.loads(limits.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure("read", f"{limits}: not TOML ({error})") from None
    fixed = data.get("power", {}).get("macro_mw", {})
    need(isinstance(fixed, dict), f"{limits}: power.macro_mw is not a table")
    return {cell: float(value) for cell, value in fixed.items()}


def read_shares(path):
    need(path.is_file(), f"{path}: missing")
    shares = []
    pattern = re.compile(r"clocked share (\S+) (\S+) (\d+) (\d+) (\d+(?:\.\d+)?)%?")
    for number_, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        text = line.strip()
        if not text.startswith("clocked share"):
            continue
        match = pattern.fullmatch(re.sub(r"\s+", " ", text))
        need(match is not None, f"{path}:{number_}: cannot read '{text}'")
        instance, pin, edges, cycles, percent = match.groups()
        edges, cycles = int(edges), int(cycles)
        need(0 < cycles and edges <= cycles, f"{path}:{number_}: {edges} edges in {cycles} cycles")
        decimals = len(percent.split(".")[1]) if "." in percent else 0
        need(abs(100.0 * edges / cycles - float(percent)) <= 0.5 * 10 ** -decimals + 1e-9,
             f"{path}:{number_}: {percent} % is not {edges} of {cycles}")
        instance = instance.replace("\\", "").replace("/", ".")
        shares.append({"path": instance, "pin": pin, "percent": float(percent), "line": number_})
    need(shares, f"{path}: no 'clocked share' lines")
    return shares


# one level

def split_level(name, folder, limits, child=None):
    top, figures = read_report(folder)
    rows = read_instances(folder)
    views = read_macro_views(folder)
    densities = read_activity(folder)
    fixed_mw = read_fixed(limits)

    parts = {key: 0.0 for key, _ in PARTS}
    sums = [0.0, 0.0, 0.0]
    macros = []
    children = 0
    unfixed = set()
    for instance, cell, internal, switching, leakage in rows:
        for index, value in enumerate((internal, switching, leakage)):
            sums[index] += value
        power = internal + switching + leakage
        if child is not None and cell == child["top"]:
            children += 1
            parts["other"] += power
        elif cell in views and views[cell]:
            pins = []
            for pin, energy in sorted(views[cell].items()):
                key = f"{instance}.{pin}"
                need(key in densities, f"{folder}: no activity for macro clock pin {key}")
                need(energy is not None, f"{folder}: the Liberty view of {cell} gives pin {pin} no energy")
                pins.append({"pin": pin, "rate": densities[key] * 1e-9, "energy": energy,
                             "mw": densities[key] * energy * 1e-9})
            clock = sum(pin["mw"] for pin in pins)
            need(clock <= internal + TOLERANCE_MW,
                 f"{instance}: clock pins give {clock:.4f} mW, more than its internal {internal:.4f} mW", "sum")
            fixed = fixed_mw.get(cell, 0.0)
            if cell not in fixed_mw:
                unfixed.add(cell)
            parts["fixed"] += fixed
            parts["macro_clock"] += clock
            parts["other"] += power - clock
            macros.append({"instance": instance, "cell": cell, "pins": pins, "rest": power - clock, "fixed": fixed})
        elif instance.startswith("clk") or cell.startswith("ICG"):
            parts["clock_tree"] += power
        else:
            parts["other"] += power

    for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        need(abs(sums[index] - figures[figure]) <= TOLERANCE_MW,
             f"{name}: the instances' {figure} is {sums[index]:.4f}, the report's {figures[figure]:.4f}", "sum")
    need(abs(parts["clock_tree"] - figures["clock_power_mw"]) <= TOLERANCE_MW,
         f"{name}: clock tree cells by name give {parts['clock_tree']:.4f} mW, "
         f"the report's clock_power_mw is {figures['clock_power_mw']:.4f}", "sum")

    level = {"name": name, "top": top, "folder": folder, "total": figures["power_mw"], "parts": parts,
             "macros": macros, "unfixed": sorted(unfixed), "children": children, "copies": False}
    own = figures["power_mw"]
    if child is not None:
        need(children > 0, f"{name}: no instance of {child['top']} in the instances table")
        counted = (figures["power_mw"] - sum(parts.values())) / children
        need(abs(counted - child["total"]) <= TOLERANCE_MW,
             f"{name}: the report counts {counted:.4f} mW for each {child['top']}, "
             f"the {child['name']} report gives {child['total']:.4f} mW", "sum")
        own = figures["power_mw"] - children * child["total"]
    level["own"] = own
    need(abs(sum(parts.values()) - own) <= TOLERANCE_MW,
         f"{name}: the parts add up to {sum(parts.values()):.4f} mW, the level's power is {own:.4f} mW", "sum")
    return level


def block_split(top, child):
    parts = {key: top["parts"][key] + top["children"] * child["parts"][key] for key in top["parts"]}
    need(abs(sum(parts.values()) - top["total"]) <= TOLERANCE_MW,
         f"block: the parts add up to {sum(parts.values()):.4f} mW, the top's power is {top['total']:.4f} mW", "sum")
    return parts


def match_shares(levels, shares, path):
    for level in levels:
        for macro in level["macros"]:
            for pin in macro["pins"]:
                pin["shares"] = []
    for share in shares:
        found = []
        for level in levels:
            for macro in level["macros"]:
                if share["path"] == macro["instance"] or share["path"].endswith("." + macro["instance"]):
                    found.append(macro)
        need(found, f"{path}:{share['line']}: {share['path']} is no macro of either level")
        found.sort(key=lambda macro: len(macro["instance"]), reverse=True)
        need(len(found) == 1 or len(found[0]["instance"]) > len(found[1]["instance"]),
             f"{path}:{share['line']}: {share['path']} matches more than one macro")
        pins = [pin for pin in found[0]["pins"] if pin["pin"] == share["pin"]]
        need(pins, f"{path}:{share['line']}: {share['pin']} is no clock pin of {found[0]['cell']}")
        need(all(other["path"] != share["path"] for other in pins[0]["shares"]),
             f"{path}:{share['line']}: a second line for {share['path']} {share['pin']}")
        pins[0]["shares"].append(share)


# output

def table_lines(header, rows, rst, left=1):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    def line(row):
        cells = [str(cell).ljust(widths[index]) if index < left else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        return "  ".join(cells).rstrip()
    rule = "  ".join("=" * width for width in widths) if rst else "  ".join("-" * width for width in widths)
    if rst:
        return [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [line(header), rule] + [line(row) for row in rows]


def part_rows(parts, total):
    rows = [[label, f"{parts[key]:.3f}", f"{100 * parts[key] / total:.1f}"] for key, label in PARTS]
    rows.append(["Total", f"{sum(parts.values()):.3f}", "100.0"])
    return rows


def macro_rows(level, shares_given):
    rows = []
    for macro in level["macros"]:
        for index, pin in enumerate(macro["pins"]):
            row = [macro["instance"], macro["cell"], pin["pin"],
                   f"{pin['rate']:.3f}", f"{pin['energy']:.3f}", f"{pin['mw']:.3f}",
                   f"{macro['rest']:.3f}" if index == 0 else "", f"{macro['fixed']:.1f}" if index == 0 else ""]
            if shares_given:
                found = sorted(pin["shares"], key=lambda share: share["path"])
                figures = []
                for share in found:
                    copy = share["path"][:-len(macro["instance"])].rstrip(".").split(".")[-1]
                    figures.append(f"{copy} {share['percent']:.1f}" if level["copies"] and copy else f"{share['percent']:.1f}")
                row.append(", ".join(figures) or "no line")
            rows.append(row)
    return rows


def render(levels, block, shares_path, runs, rst, title, note):
    slice_level, top_level = levels
    out = []
    def heading(text, mark):
        if rst:
            out.extend([text, mark * len(text), ""])
        else:
            out.extend([text, ""])
    def paragraph(text):
        out.extend([textwrap.fill(text, 88, break_on_hyphens=False, break_long_words=False), ""])
    def literal(text):
        return f"``{text}``" if rst else text

    def run_of(level):
        return runs.get(level["name"], f"the report in {level['folder']}")
    if rst:
        first = (f"{title}: power split by checks/power_split.py from {run_of(slice_level)} ({slice_level['name']}) "
                 f"and {run_of(top_level)} ({top_level['name']})")
        out.extend([first, "=" * len(first), ""])
        if note:
            paragraph(note)
    paragraph(f"Each level's figure is the sign-off's {literal('power_mw')}. The fixed macro power is the "
              f"limits' {literal('power.macro_mw')} for every macro instance. The macro clock power is each "
              f"macro clock pin's toggle rate in the sign-off's activity ({literal('activity/activity.tcl')}) "
              f"times the pin's energy per transition in the macro's Liberty view. The clock tree is the "
              f"instances named {literal('clk*')} and the ICG cells, and it must equal the report's "
              f"{literal('clock_power_mw')}. Other logic is every other instance of "
              f"{literal('power/instances.tsv')}, with the macros' data pins, outputs and leakage, which the "
              f"macro tables give as Rest. The parts add up to each total within {TOLERANCE_MW} mW.")

    header = ["Part", "mW", "%"]
    child = f"{top_level['children']} x {slice_level['name']}"
    for text, parts, total in [
        (f"{slice_level['name']}: {slice_level['total']:.3f} mW", slice_level["parts"], slice_level["total"]),
        (f"{top_level['name']} alone: {top_level['own']:.3f} mW (the top's {top_level['total']:.3f} mW less {child})",
         top_level["parts"], top_level["own"]),
        (f"Block, {top_level['name']} with {child}: {top_level['total']:.3f} mW", block, top_level["total"]),
    ]:
        heading(text, "-")
        out.extend(table_lines(header, part_rows(parts, total), rst))
        out.append("")

    for level in levels:
        heading(f"Macros of {level['name']}", "-")
        macro_header = ["Instance", "Cell", "Pin", "Toggles/ns", "pJ", "Clock mW", "Rest mW", "Fixed mW"]
        if shares_path:
            macro_header.append("Clocked %")
        out.extend(table_lines(macro_header, macro_rows(level, bool(shares_path)), rst, left=3))
        out.append("")
        if level["unfixed"]:
            paragraph(f"The limits give no fixed power for {', '.join(level['unfixed'])}.")

    if shares_path:
        copies = {slice_level["name"]: top_level["children"], top_level["name"]: 1}
        expected = sum(copies[level["name"]] * len(macro["pins"]) for level in levels for macro in level["macros"])
        found = sum(len(pin["shares"]) for level in levels for macro in level["macros"] for pin in macro["pins"])
        paragraph(f"Clocked % is the probe bench's clocked share from {literal(shares_path)}, one figure for each "
                  f"matching instance path, with the slice's copy named. {expected - found} of the block's {expected} macro clock pins "
                  f"have no line there.")
    else:
        paragraph("No workload log was given, so the clocked share column is left out.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power split of each level from its sign-off report.")
    parser.add_argument("slice", type=Path, help="sign-off folder of isb_slice")
    parser.add_argument("top", type=Path, help="sign-off folder of isb_top")
    parser.add_argument("--limits", type=Path, default=Path("signoff"), help="folder of NAME.limits.toml")
    parser.add_argument("--shares", type=Path, help="workload log with 'clocked share' lines")
    parser.add_argument("--rst", type=Path, help="write the split as reStructuredText")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=RUN", help="run that made a report")
    parser.add_argument("--title", default="Power", help="first words of the reStructuredText title")
    parser.add_argument("--note", default="", help="paragraph under the reStructuredText title")
    arguments = parser.parse_args()

    try:
        runs = {}
        for text in arguments.run:
            need(text.count("=") == 1, f"--run {text}: NAME=RUN expected")
            name, run = text.split("=")
            runs[name] = run
        slice_level = split_level("isb_slice", arguments.slice, arguments.limits / "isb_slice.limits.toml")
        top_level = split_level("isb_top", arguments.top, arguments.limits / "isb_top.limits.toml", child=slice_level)
        slice_level["copies"] = True
        need(slice_level["top"] == "isb_slice" and top_level["top"] == "isb_top",
             f"the reports are of {slice_level['top']} and {top_level['top']}, not isb_slice and isb_top")
        block = block_split(top_level, slice_level)
        if arguments.shares:
            match_shares([slice_level, top_level], read_shares(arguments.shares), arguments.shares)
    except Failure as failure:
        print(f"FAIL {failure.kind}: {failure}")
        return 1
    except OSError as error:
        print(f"FAIL read: {error}")
        return 1

    levels = [slice_level, top_level]
    print(render(levels, block, arguments.shares, runs, False, arguments.title, arguments.note), end="")
    if arguments.rst:
        arguments.rst.write_text(render(levels, block, arguments.shares, runs, True, arguments.title, arguments.note))
        print(f"written: {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
