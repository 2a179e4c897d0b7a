# deliberate test bug: every capacitance of a SPEF times 20, in place
import sys

path = sys.argv[1]
scale = 20.0
with open(path) as spef:
    lines = spef.readlines()

section = None
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] in ("*CAP", "*RES", "*CONN", "*END"):
        section = words[0]
    if words[0] == "*D_NET" and len(words) == 3:
        lines[index] = f"*D_NET {words[1]} {float(words[2]) * scale:g}\n"
    elif section == "*CAP" and words[0].isdigit():
        words[-1] = f"{float(words[-1]) * scale:g}"
        lines[index] = " ".join(words) + "\n"

with open(path, "w") as spef:
    spef.writelines(lines)
print(f"fault: every capacitance of {path} times {scale:g}")
