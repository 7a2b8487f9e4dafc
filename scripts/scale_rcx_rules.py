#!/usr/bin/env python3
import argparse
import re
import sys

CAPACITANCE_TABLES = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


def fail(message):
    print("RCX_RULES FAIL: %s" % message)
    sys.exit(1)


def routing_levels(tech_lef):
    """Layer name to routing level and width, levels counted from 1 as OpenRCX counts its Metal numbers."""
    levels = {}
    widths = {}
    layer = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and layer:
                levels[layer] = len(levels) + 1
            elif len(words) >= 2 and words[0] == "WIDTH" and layer in levels and layer not in widths:
                widths[layer] = float(words[1])
    return levels, widths


def table_widths(lines):
    widths = {}
    for level, kind, line in sections(lines):
        match = re.match(r"^DIST count \d+ width ([\d.]+)", line)
        if match and level is not None:
            widths.setdefault(level, float(match.group(1)))
    return widths


def sections(lines):
    """Yields (metal level, table kind or None, line) for each line of the rules."""
    level = None
    kind = None
    for line in lines:
        header = re.match(r"^Metal (\d+) (\w+)", line)
        if header:
            level = int(header.group(1))
            kind = header.group(2)
        elif line.startswith("END DensityModel"):
            level = None
            kind = None
        yield level, kind, line


def is_row(line):
    words = line.split()
    return len(words) == 4 and all(re.match(r"^-?[\d.]+(e[-+]?\d+)?$", word) for word in words)


def scale(lines, levels, factor):
    scaled = []
    counts = {level: 0 for level in levels}
    for level, kind, line in sections(lines):
        if level in levels and kind in CAPACITANCE_TABLES and is_row(line):
            distance, coupling, fringe, resistance = line.split()
            values = [float(coupling) * factor, float(fringe) * factor]
            counts[level] += sum(1 for value in values if value != 0.0)
            line = "%s %.6g %.6g %s\n" % (distance, values[0], values[1], resistance)
        scaled.append(line)
    return scaled, counts


def verify(original, scaled, levels, factor):
    if len(original) != len(scaled):
        return "line count changed"
    for (level, kind, before), after in zip(sections(original), scaled):
        if level in levels and kind in CAPACITANCE_TABLES and is_row(before):
            old = [float(word) for word in before.split()]
            new = [float(word) for word in after.split()]
            if old[0] != new[0] or old[3] != new[3]:
                return "distance or resistance changed: %s" % before.strip()
            for before_value, after_value in zip(old[1:3], new[1:3]):
                if abs(after_value - before_value * factor) > 1e-5 * abs(before_value * factor):
                    return "capacitance not scaled by %g: %s" % (factor, before.strip())
        elif before != after:
            return "line outside the scaled tables changed: %s" % before.strip()
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", default="met1,met2,met3,met4")
parser.add_argument("--factor", type=float, default=1.12)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.rules) as source:
        original = source.readlines()
    names, layer_widths = routing_levels(arguments.tech_lef)
except OSError as error:
    fail(str(error))
if not original or not original[0].startswith("Extraction Rules"):
    fail("%s is not an OpenRCX rules file" % arguments.rules)

levels = {}
for name in arguments.layers.split(","):
    if name not in names:
        fail("no routing layer %s in %s" % (name, arguments.tech_lef))
    levels[names[name]] = name

# A level whose tables carry another width than the layer's means the numbering differs.
found_widths = table_widths(original)
for level, name in levels.items():
    if level in found_widths and abs(found_widths[level] - layer_widths.get(name, -1)) > 1e-6:
        fail("Metal %d tables have width %g, but %s is %g wide" % (level, found_widths[level], name, layer_widths.get(name, -1)))

scaled, counts = scale(original, set(levels), arguments.factor)
for level in sorted(levels):
    print("%s (Metal %d): %d capacitance values scaled by %g" % (levels[level], level, counts[level], arguments.factor))
empty = [levels[level] for level in sorted(levels) if counts[level] == 0]
if empty:
    fail("no capacitance table to scale for %s in %s" % (", ".join(empty), arguments.rules))
problem = verify(original, scaled, set(levels), arguments.factor)
if problem:
    fail(problem)

with open(arguments.out, "w") as target:
    target.writelines(scaled)
print("RCX_RULES PASS: %s written, %s raised by %.0f%%" % (
    arguments.out, "-".join([levels[min(levels)], levels[max(levels)]]), 100 * (arguments.factor - 1)))
