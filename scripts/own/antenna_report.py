#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_report.py
# Reads the report database of the strict antenna deck and fails on
# any marker
# ------------------------------------------------------------------
#
# Usage: antenna_report.py REPORT.lyrdb
#
# The deck (antenna-strict in own.mk) writes one category a rule and
# metal level, each holding the gates that break it. The check passes
# only when every cumulative metal rule of Metal1 to TopMetal2 is in
# the report, so that the deck ran to its end, and no category holds
# a marker. A report that cannot be read fails.

import sys
import xml.etree.ElementTree as ElementTree

LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print("FAIL antenna strict: " + message)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: antenna_report.py REPORT.lyrdb")
path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read %s: %s" % (path, error))

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail("%s has no categories or items section" % path)

names = set()
for category in categories.iter("category"):
    name = category.findtext("name")
    if name:
        names.add(name.strip("'"))
missing = [rule for rule in ["Ant.b_" + level for level in LEVELS] if rule not in names]
if missing:
    fail("the report lacks %s, so the deck did not finish" % ", ".join(missing))

counts = {}
examples = {}
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if not category:
        fail("a marker without a category in %s" % path)
    counts[category] = counts.get(category, 0) + 1
    value = item.find("values/value")
    if category not in examples and value is not None:
        examples[category] = (value.text or "")[:160]

print("antenna strict: %s, %d categories, %d markers" % (path, len(names), sum(counts.values())))
for category in sorted(counts):
    print("  %s: %d (first: %s)" % (category, counts[category], examples.get(category, "-")))
if counts:
    fail("%d markers" % sum(counts.values()))
print("PASS antenna strict")
