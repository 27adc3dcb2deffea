#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_arcs.py
# Setup and hold arcs of test and reset pins in timing views
# -----------------------------------------------------------------------------
"""Check that a level's Liberty views carry a setup and a hold arc on every
test and reset input that sign-off times in func or shift.

usage: model_arcs.py --ports PORTS.txt [--damage FILE] LIB...

PORTS.txt holds one line a port bit, "name loads", from port_loads.tcl on the
level's final database. A pin with no load inside the level has no path, so
it can have no arc: it is listed as unread and passes. With --damage, the
first LIB loses the hold arcs of its first checked pin and is written to
FILE, which is then checked in its place.
"""

import argparse
import fnmatch
import re
import sys

CHECKED = ("scan_in*", "scan_en", "test_mode", "rst_n")
NEEDED  = ("setup_rising", "hold_rising")

GROUP = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r'timing_type\s*:\s*"?(\w+)"?\s*;')


# =============================================================================
# Liberty groups
# =============================================================================

def group_end(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == '{':
            depth += 1
        elif not quoted and char == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def pin_arcs(text):
    groups = []
    for match in GROUP.finditer(text):
        start = match.end() - 1
        groups.append((match.group(1), match.group(2).strip(), start, group_end(text, start)))

    arcs = {}
    for kind, name, start, end in groups:
        nested = [(s, e) for k, n, s, e in groups if start < s and e <= end]
        own = text[start:end]
        for s, e in sorted(nested, reverse=True):
            own = own[:s - start] + own[e - start:]
        types = set(TIMING_TYPE.findall(own))
        if kind == "bus":
            arcs.setdefault(("bus", name), set()).update(types)
        else:
            arcs.setdefault(("pin", name), set()).update(types)
            for k, n, s, e in groups:
                if k == "bus" and s < start and end <= e:
                    arcs[("pin", name)].add(("bus", n))
    return arcs


def bit_types(arcs, name):
    types = set()
    for item in arcs.get(("pin", name), set()):
        if isinstance(item, tuple):
            types |= {t for t in arcs.get(item, set()) if isinstance(t, str)}
        else:
            types.add(item)
    bus = name.split("[")[0]
    if ("pin", name) not in arcs and ("bus", bus) in arcs:
        types |= arcs[("bus", bus)]
    return types


# =============================================================================
# Damaged copy
# =============================================================================

def damage(text, name):
    """Remove the hold arcs of pin name, or else of its bus, from text"""
    matches = [m for m in GROUP.finditer(text) if m.group(2).strip() == name]
    matches += [m for m in GROUP.finditer(text) if m.group(2).strip() == name.split("[")[0]]
    for match in matches:
        start = match.end() - 1
        end = group_end(text, start)
        body = text[start:end]
        cut = body
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            t_end = group_end(body, timing.end() - 1)
            block = body[timing.start():t_end]
            if "hold_rising" in block:
                cut = cut.replace(block, "")
        if cut != body:
            return text[:start] + cut + text[end:]
    raise ValueError("no hold arc of %s to remove" % name)


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--damage")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    loads = {}
    with open(args.ports) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                print("MODEL ARCS FAIL: unparsed line in %s: %r" % (args.ports, line))
                return 1
            loads[fields[0]] = int(fields[1])
    checked = sorted(p for p in loads if any(fnmatch.fnmatchcase(p, g) for g in CHECKED))
    for pattern in CHECKED:
        if not any(fnmatch.fnmatchcase(p, pattern) for p in loads):
            print("MODEL ARCS FAIL: no port matches %s in %s" % (pattern, args.ports))
            return 1

    libs = list(args.libs)
    if args.damage:
        name = next(p for p in checked if loads[p] > 0)
        with open(libs[0]) as handle:
            text = damage(handle.read(), name)
        with open(args.damage, "w") as handle:
            handle.write(text)
        print("damaged copy %s: hold arcs of %s removed" % (args.damage, name))
        libs[0] = args.damage

    failures = 0
    for lib in libs:
        with open(lib) as handle:
            arcs = pin_arcs(handle.read())
        missing = []
        unread = []
        for name in checked:
            types = bit_types(arcs, name)
            absent = [t for t in NEEDED if t not in types]
            if not absent:
                continue
            if loads[name] == 0:
                unread.append(name)
            else:
                missing.append("%s (%s)" % (name, " ".join(absent)))
        print("%s: %d pins checked, %d with both arcs, unread: %s" % (
            lib, len(checked), len(checked) - len(missing) - len(unread), " ".join(unread) or "none"))
        for item in missing:
            print("  missing %s" % item)
        failures += len(missing)

    if failures:
        print("MODEL ARCS FAIL: %d missing arcs" % failures)
        return 1
    print("MODEL ARCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
