"""Windows that the sign-off's sampled DRC judged, over one or more runs.

Each run folder holds the windows it judged as drc/window*.gds. A window is
named by the centre of its densest layer, which is the same for the same
window in every draw and differs between windows.

With --shapes FILE (the trunk ECO's reports/trunk_eco_shapes.txt, or ECO 1's
reports/eco_cells.txt), each drawn stack and link, or each new cell, is also
looked up: a window holds it when the shape, with 0.5 um around it, lies inside
the box of the window's via cuts (V1 to V7), which are small and local, so
their box is the clipped area without the cells that stick out.
"""
import sys
from pathlib import Path

import klayout.db as db

CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]
MARGIN = 0.5


def read_windows(run):
    windows = {}
    for gds in sorted(Path(run, "drc").glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        counts = [(db.Region(top.begin_shapes_rec(index)).count(), index) for index in layout.layer_indexes()]
        count, index = max(counts)
        if count == 0:
            raise SystemExit(f"FAIL read: no shapes in {gds}")
        centre = db.Region(top.begin_shapes_rec(index)).bbox().center()
        name = (round(centre.x * layout.dbu, 2), round(centre.y * layout.dbu, 2))
        box = db.Box()
        for layer in CUTS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            raise SystemExit(f"FAIL read: no via cuts in {gds}")
        windows[name] = (gds.name, [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)])
    if not windows:
        raise SystemExit(f"FAIL read: no windows in {run}/drc")
    return windows


def read_shapes(path):
    shapes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[0] not in ("stack", "link", "cell"):
            raise SystemExit(f"FAIL read: {path}:{number}: {line}")
        kind, round_, name = fields[:3]
        shapes.append((kind, round_, name, [float(value) for value in fields[3:]]))
    return shapes


def holds(window_box, shape_box):
    x1, y1, x2, y2 = window_box
    a1, b1, a2, b2 = shape_box
    return x1 <= a1 - MARGIN and y1 <= b1 - MARGIN and a2 + MARGIN <= x2 and b2 + MARGIN <= y2


def main(arguments):
    shapes_file = None
    if "--shapes" in arguments:
        at = arguments.index("--shapes")
        shapes_file = arguments[at + 1]
        arguments = arguments[:at] + arguments[at + 2:]
    if not arguments:
        raise SystemExit("usage: drc_windows.py [--shapes FILE] RUN_FOLDER [RUN_FOLDER ...]")
    seen = {}
    for run in arguments:
        windows = read_windows(run)
        print(f"{run}: {len(windows)} windows")
        for name, (gds, box) in windows.items():
            seen.setdefault(name, [box, []])[1].append(f"{run}/{gds}")
    print(f"distinct windows over {len(arguments)} runs: {len(seen)}")
    if shapes_file is None:
        return
    shapes = read_shapes(shapes_file)
    unjudged = 0
    holding = set()
    for kind, round_, name, box in shapes:
        held = [f"({cx}, {cy}) in {' '.join(where)}" for (cx, cy), (window_box, where) in sorted(seen.items())
                if holds(window_box, box)]
        holding.update(centre for centre, (window_box, where) in seen.items() if holds(window_box, box))
        if not held:
            unjudged += 1
        place = "{:.3f} {:.3f} {:.3f} {:.3f}".format(*box)
        print(f"{kind} {round_} {name} at {place}: " + ("; ".join(held) if held else "not judged"))
    print(f"windows that hold shapes: {len(holding)}: " + ", ".join(f"({cx}, {cy})" for cx, cy in sorted(holding)))
    print(f"drawn shapes judged: {len(shapes) - unjudged} of {len(shapes)}, not judged: {unjudged}")


if __name__ == "__main__":
    main(sys.argv[1:])
