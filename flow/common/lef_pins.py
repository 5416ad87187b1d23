# -----------------------------------------------------------------------------
# lef_pins.py
# Checks that no LEF obstruction covers a pin
# -----------------------------------------------------------------------------

import re
import sys

# A shape overlaps an obstruction when they share area. Edges that touch
# leave the pin reachable and pass.


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def fail(message):
    sys.exit(f"LEF PINS FAIL: {message}")


lef_path = sys.argv[1]
pins = {}
obstructions = {}
pin = None
shapes = None
layer = None

# ===== Parse ==================================================================

# Only RECT geometry is read. Any other geometry statement in a pin or an
# obstruction stops the check, so that nothing goes unchecked.
with open(lef_path) as lef:
    for number, line in enumerate(lef, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "PIN":
            pin = words[1]
            shapes = pins.setdefault(pin, {})
            layer = None
        elif keyword == "OBS":
            pin = None
            shapes = obstructions
            layer = None
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] == pin:
            pin = None
            shapes = None
        elif keyword == "END" and len(words) == 1 and shapes is obstructions:
            shapes = None
        elif shapes is None:
            continue
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            match = re.fullmatch(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
            if not match or layer is None:
                fail(f"{lef_path}:{number}: unread RECT: {line.strip()}")
            rect = tuple(float(value) for value in match.groups())
            shapes.setdefault(layer, []).append((min(rect[0], rect[2]), min(rect[1], rect[3]),
                                                 max(rect[0], rect[2]), max(rect[1], rect[3])))
        elif keyword in ("POLYGON", "PATH", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            fail(f"{lef_path}:{number}: {keyword} is not read by this check")

if not pins:
    fail(f"{lef_path} has no pin")
if not obstructions:
    fail(f"{lef_path} has no obstruction")

# ===== Pins against obstructions ==============================================

covered = []
checked = 0
for name, layers in sorted(pins.items()):
    for layer, rects in layers.items():
        for rect in rects:
            checked += 1
            if any(overlap(rect, obstruction) for obstruction in obstructions.get(layer, [])):
                covered.append((name, layer, rect))

for name, layer, rect in covered[:10]:
    print(f"  {name} {layer} {' '.join(f'{value:g}' for value in rect)} under an obstruction")
if covered:
    layers = sorted({layer for _, layer, _ in covered})
    fail(f"{len(covered)} of {checked} pin shapes in {lef_path} lie under an obstruction "
         f"of their layer ({', '.join(layers)})")
print(f"LEF PINS PASS: none of the {checked} pin shapes of {len(pins)} pins in {lef_path} "
      f"lies under an obstruction of its layer")
