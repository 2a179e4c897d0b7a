"""Windows that the sign-off's sampled DRC judged, over one or more runs.

Each run folder holds the windows it judged as drc/window*.gds. A window is
named by the centre of its densest layer, which is the same for the same
window in every draw and differs between windows.
"""
import sys
from pathlib import Path

import klayout.db as db


def window_centres(run):
    centres = {}
    for gds in sorted(Path(run, "drc").glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        counts = [(db.Region(top.begin_shapes_rec(index)).count(), index) for index in layout.layer_indexes()]
        count, index = max(counts)
        if count == 0:
            raise SystemExit(f"FAIL read: no shapes in {gds}")
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        centre = box.center()
        centres[(round(centre.x * layout.dbu, 2), round(centre.y * layout.dbu, 2))] = gds.name
    if not centres:
        raise SystemExit(f"FAIL read: no windows in {run}/drc")
    return centres


def main(runs):
    seen = {}
    for run in runs:
        centres = window_centres(run)
        print(f"{run}: {len(centres)} windows")
        for centre in centres:
            seen.setdefault(centre, []).append(run)
    print(f"distinct windows over {len(runs)} runs: {len(seen)}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py RUN_FOLDER [RUN_FOLDER ...]")
    main(sys.argv[1:])
