#!/usr/bin/env python3
"""Placement before and after spare insertion: every instance keeps its place, and only spares are added."""

import re
import sys


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL: no COMPONENTS section in {path}")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL: unread component in {path}: {statement.strip()[:100]}")
        name, cell = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (cell, status, int(x), int(y), orient)
        else:
            components[name] = (cell, "UNPLACED", None, None, None)
    if len(components) != int(section.group(1)):
        sys.exit(f"FAIL: {path} declares {section.group(1)} components and holds {len(components)}")
    return components


if len(sys.argv) != 3:
    sys.exit("usage: compare_placement.py BEFORE_DEF AFTER_DEF")
before_path, after_path = sys.argv[1:]
before = read_components(before_path)
after = read_components(after_path)

changed = [name for name in before if name in after and after[name] != before[name]]
removed = [name for name in before if name not in after]
added = [name for name in after if name not in before]
spares = [name for name in added if name.startswith("spare_")]
others = [name for name in added if not name.startswith("spare_")]

print(f"Before: {len(before)} instances ({before_path})")
print(f"After: {len(after)} instances ({after_path})")
print(f"Kept in place: {len(before) - len(changed) - len(removed)}, moved or changed: {len(changed)}, "
      f"removed: {len(removed)}")
print(f"Added: {len(added)}, of which {len(spares)} spares and {len(others)} other")

failures = 0
for name in changed[:5]:
    print(f"FAIL: {name} was {' '.join(map(str, before[name]))}, is {' '.join(map(str, after[name]))}")
if changed:
    print(f"FAIL: {len(changed)} instances moved or changed between the placements")
    failures += 1
if removed:
    print(f"FAIL: {len(removed)} instances removed (for example {removed[0]})")
    failures += 1
if others:
    print(f"FAIL: {len(others)} added instances are not spares (for example {others[0]})")
    failures += 1
if not spares:
    print("FAIL: no spares added")
    failures += 1
if failures:
    sys.exit(1)
print("Placement comparison: pass")
