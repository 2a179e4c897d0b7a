# Commands of the team's tools for the ECOs

# registers and clock gate enables that differ between two netlists of the
# top: script GOLDEN CANDIDATE WORK SOURCES..
ECO_DIFF ?= python3 tools/eco/diff.py

# pictures with highlighted cells: OpenROAD's viewer offscreen, since its
# selection works only with the viewer; the script ends the session itself
VIEW_GUI ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
