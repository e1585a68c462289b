# ----------------------------------------------------------------------------
# report_antenna_strict.py
# Gates over the antenna ratio in a report of the stricter antenna deck
# ----------------------------------------------------------------------------

# usage: python3 scripts/report_antenna_strict.py REPORT.lyrdb
#
# The stricter deck (make antenna-strict) flags a gate once for each layer
# on which its cumulative ratio of metal area to gate area exceeds 200
# without a diode, and may give a gate in more than one box. This report
# folds the items by the x position of the gate box and gives, for each
# gate, its box, its largest cumulative ratio and the layers flagged. It
# judges nothing: the figures go to the run record. A report that cannot be
# read, or an item without a box or a ratio, is an error (exit status 1).

import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: report_antenna_strict.py REPORT.lyrdb")

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

items = root.find("items")
if items is None:
    fail(f"{sys.argv[1]} has no items section")

BOX = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
RATIO = re.compile(r"^\[#(sum_m1_\w+)\] float: ([-0-9.eE+]+)$")

gates = {}
for item in items:
    category = item.findtext("category", "").strip("'")
    box = None
    ratio = None
    for value in item.find("values") if item.find("values") is not None else []:
        text = value.text or ""
        match = BOX.match(text)
        if match:
            points = [tuple(float(number) for number in point.split(","))
                      for point in match.group(1).split(";")]
            box = (min(x for x, _ in points), min(y for _, y in points),
                   max(x for x, _ in points), max(y for _, y in points))
            continue
        match = RATIO.match(text)
        if match:
            ratio = max(ratio or 0.0, float(match.group(2)))
    if box is None or ratio is None:
        fail(f"item of {category} without a box or a cumulative ratio")
    key = round(box[0], 2)
    gate = gates.setdefault(key, {"boxes": set(), "ratio": 0.0, "layers": set()})
    gate["boxes"].add(box)
    gate["ratio"] = max(gate["ratio"], ratio)
    gate["layers"].add(category)

print(f"{len(items)} items, {len(gates)} gates over the ratio")
for key in sorted(gates):
    gate = gates[key]
    x_low = min(box[0] for box in gate["boxes"])
    y_low = min(box[1] for box in gate["boxes"])
    x_high = max(box[2] for box in gate["boxes"])
    y_high = max(box[3] for box in gate["boxes"])
    print(f"gate at ({x_low:.2f}, {y_low:.2f}) to ({x_high:.2f}, {y_high:.2f}) um: "
          f"cumulative ratio {gate['ratio']:.1f}, {len(gate['boxes'])} boxes, "
          f"flagged on {', '.join(sorted(gate['layers']))}")
