# Commands of the team's tools for the project's own checks

# equivalence of one level, with its job options in equiv/
EQUIV_LEVEL ?= tools/equiv/run.sh

# Simulations with the kit's cell models run without their specify blocks.
# Every delay is zero there, so a timing check would only judge races of the
# simulator and could set a flop unknown through its notifier.
SIM_CELLS ?= $(SIM) -nospecify --threads 4
