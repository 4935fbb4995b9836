#!/usr/bin/env python3
# ============================================================================
# antenna_report.py  Verdict of the strict antenna deck's report
# ============================================================================
# Reads the KLayout report database that the kit's antenna deck, made
# strict, wrote for a GDS. The report must hold every rule of the deck; each
# marker is a gate whose ratio reached the rule's limit. Prints one line per
# gate, with the first rule that it breaks and its worst cumulative metal
# ratio, and fails on any marker or on a report that cannot be read whole.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (rule, layer) for rule in "be" for layer in METALS]
         + ["Ant.%s_%s" % (rule, layer) for rule in "df" for layer in VIAS])
ORDER = {name: index for index, name in enumerate(
    ["Ant.a", "Ant.c"] + ["Ant.%s_%s" % (rule, layer) for layer in METALS for rule in "be"]
    + ["Ant.%s_%s" % (rule, layer) for layer in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])}
POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print("FAIL  antenna report  %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the deck's .lyrdb")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read %s: %s" % (args.report, error))

    categories = root.find("categories")
    if categories is None:
        fail("no categories in %s" % args.report)
    names = {category.findtext("name", "").strip("'") for category in categories}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        fail("rules missing from the report: %s" % " ".join(missing))

    items = root.find("items")
    if items is None:
        fail("no item list in %s" % args.report)
    gates = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        if rule not in ORDER:
            fail("marker of an unknown rule %r" % rule)
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            fail("unparsed value %r of a %s marker" % (text, rule))
        if polygon is None:
            fail("a %s marker without a polygon" % rule)
        gate = gates.setdefault(polygon, {"rules": set(), "ratios": {}})
        gate["rules"].add(rule)
        gate["ratios"].update(ratios)

    print("Strict antenna deck: %d rules in the report, %d markers on %d gates"
          % (len(names), len(items), len(gates)))
    for polygon, gate in sorted(gates.items(), key=lambda pair: pair[0]):
        first = min(gate["rules"], key=lambda rule: ORDER[rule])
        cumulative = [value for key, value in gate["ratios"].items() if key.startswith("sum_m1_")]
        worst = max(cumulative) if cumulative else gate["ratios"].get("m1_ratio", 0.0)
        points = [tuple(float(v) for v in point.split(",")) for point in polygon.split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        print("gate at (%.3f, %.3f) um: %s first, cumulative metal ratio %.1f, %d rules"
              % (x, y, first, worst, len(gate["rules"])))
    if gates:
        print("FAIL  antenna ratios on the GDS  %d gates" % len(gates))
        sys.exit(1)
    print("PASS  antenna ratios on the GDS  0 gates")


if __name__ == "__main__":
    main()
