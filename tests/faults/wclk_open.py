# deliberate test bug: the write clock of one chunk buffer left open in a netlist, in place
# The buffer is the first fakeregfile_128x64 by instance name.
import re
import sys

path = sys.argv[1]
with open(path) as netlist:
    lines = netlist.readlines()

buffers = {}
for index, line in enumerate(lines):
    match = re.match(r"\s*fakeregfile_128x64\s+(\S+)\s*\(", line)
    if match:
        buffers[match.group(1)] = index
if not buffers:
    sys.exit(f"no fakeregfile_128x64 in {path}")

name = sorted(buffers)[0]
index = buffers[name]
shown = name.lstrip("\\")
while True:
    line = lines[index]
    opened = re.sub(r"\.wclk\(\s*[^()]*?\s*\)", ".wclk()", line)
    if opened != line:
        lines[index] = opened
        break
    if line.rstrip().endswith(");") or index + 1 == len(lines):
        sys.exit(f"{name} has no wclk connection in {path}")
    index += 1

with open(path, "w") as netlist:
    netlist.writelines(lines)
print(f"fault: wclk of {shown} left open in {path}")
