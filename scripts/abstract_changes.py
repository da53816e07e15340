import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("FAIL %s: no PINS section" % path)
    for block in section.group(1).split(";\n"):
        name = re.search(r"- (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if name and place and layer:
            pins[name.group(1)] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    straps = defaultdict(set)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        sys.exit("FAIL %s: no SPECIALNETS section" % path)
    for net, body in re.findall(r"\n    - (\S+) (.*?)(?=\n    - |\Z)", special.group(1), re.S):
        for layer, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW) (TopMetal1|Metal5) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
            centre = int(x0) if layer == "TopMetal1" else int(y0)
            straps[layer, net].add(centre / scale)
    keepout = re.search(r"BLOCKAGES.*?LAYER TopMetal2.*?RECT \( (\d+) (\d+) \)", text, re.S)
    return die, pins, straps, keepout and [int(v) / scale for v in keepout.groups()]


def pitch(values):
    values = sorted(values)
    steps = sorted(round(b - a, 3) for a, b in zip(values, values[1:]))
    return steps[len(steps) // 2] if steps else 0.0


old = read_def(sys.argv[1])
new = read_def(sys.argv[2])
print("| item | %s | %s |" % (sys.argv[3], sys.argv[4]))
print("| die (um) | %.0f x %.0f | %.0f x %.0f |" % (old[0][2], old[0][3], new[0][2], new[0][3]))
if old[3] and new[3]:
    print("| keep-out corner (um) | x >= %.3f, y >= %.3f | x >= %.3f, y >= %.3f |" % (*old[3], *new[3]))
for layer in ("TopMetal1", "Metal5"):
    for net in ("VDD", "VSS"):
        a, b = old[2][layer, net], new[2][layer, net]
        if not a or not b:
            sys.exit("FAIL no %s straps of %s" % (layer, net))
        print("| %s %s straps | %d at %.2f um | %d at %.2f um |" % (layer, net, len(a), pitch(a), len(b), pitch(b)))
if set(old[1]) != set(new[1]):
    sys.exit("FAIL pin names differ: %s" % sorted(set(old[1]) ^ set(new[1]))[:8])
moved = [name for name in old[1] if old[1][name] != new[1][name]]
layers = [name for name in old[1] if old[1][name][0] != new[1][name][0]]
shift = [max(abs(old[1][n][1] - new[1][n][1]), abs(old[1][n][2] - new[1][n][2])) for n in moved]
print("| pins | %d | %d, %d moved (up to %.1f um), %d on another layer |" % (len(old[1]), len(new[1]), len(moved), max(shift or [0]), len(layers)))
