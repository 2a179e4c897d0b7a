# Commands of the team's tools for the ECOs

# registers and clock gate enables that differ between two netlists of the
# top: script GOLDEN CANDIDATE WORK SOURCES..
ECO_DIFF ?= python3 tools/eco/diff.py
