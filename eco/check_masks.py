#!/usr/bin/env python3
"""Fails unless the GDS layers that differ from release 2.0 are among the allowed masks."""
import sys

listing, allowed = sys.argv[1], set(sys.argv[2:])
rows = [line.rstrip("\n").split(",") for line in open(listing) if line.strip() and not line.startswith("#")]
if not rows or rows[0] != ["layer", "datatype", "name", "shapes_only_first", "shapes_only_second"]:
    sys.exit("FAIL masks: %s has no layer table" % listing)
text = open(listing).read()
if "# instances that differ, by cell:" not in text or "# cells only in one: none" not in text:
    sys.exit("FAIL masks: %s lacks its instance or cell lines" % listing)
names = [row[2] or "%s/%s" % (row[0], row[1]) for row in rows[1:]]
outside = [name for name in names if name not in allowed]
if outside:
    sys.exit("FAIL masks: layers %s differ from release 2.0, outside %s" % (" ".join(outside), " ".join(sorted(allowed))))
if not names:
    sys.exit("FAIL masks: no layer differs, so the change is missing")
print("PASS masks: %s differ from release 2.0" % " ".join(names))
