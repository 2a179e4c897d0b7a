#!/usr/bin/env python3
"""Compare the arcs of some pins between two Liberty files.

liberty_arcs.py OLD.lib NEW.lib PIN [PIN ..]

For each pin, its capacitance and every timing group (by related pin and
timing type) are read from both files. Each table's largest change, new less
old, is printed in the files' units. A pin or arc that one file lacks, or a
table whose size differs, is printed as a change too; a pin that neither file
has fails.
"""

import re
import sys


def block(text, start):
    """The text inside the braces that open at or after start, and the end."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    raise SystemExit(f"FAIL read: unbalanced braces after character {start}")


def pins(path, names):
    text = open(path).read()
    found = {}
    for name in names:
        start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not start:
            continue
        body, _ = block(text, start.start())
        arcs = {}
        capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE]+)", body)
        arcs["capacitance"] = [float(capacitance.group(1))] if capacitance else []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group, _ = block(body, timing.start())
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            # Liberty's defaults: the pin itself, and a combinational arc
            related_name = related.group(1) if related else name
            kind_name = kind.group(1) if kind else "combinational"
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", group):
                content, _ = block(group, table.start())
                values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S)
                if values:
                    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", values.group(1))]
                    arcs[f"{kind_name} {table.group(1)} to {related_name}"] = numbers
        found[name] = arcs
    return found


old_path, new_path = sys.argv[1:3]
names = sys.argv[3:]
old = pins(old_path, names)
new = pins(new_path, names)
status = 0
for name in names:
    if name not in old and name not in new:
        print(f"FAIL {name}: in neither file")
        status = 1
        continue
    if name not in old or name not in new:
        print(f"{name}: only in {'the new' if name in new else 'the old'} file")
        continue
    worst = 0.0
    for arc in sorted(set(old[name]) | set(new[name])):
        before = old[name].get(arc)
        after = new[name].get(arc)
        if before is None or after is None:
            print(f"{name} {arc}: only in {'the new' if before is None else 'the old'} file")
        elif len(before) != len(after):
            print(f"{name} {arc}: table of {len(before)} values, now {len(after)}")
        else:
            change = max((b - a for a, b in zip(before, after)), key=abs) if before else 0.0
            worst = max(worst, abs(change))
            print(f"{name} {arc}: largest change {change:+.2f}")
    print(f"{name}: largest change of any arc, either way, {worst:.2f}")
sys.exit(status)
