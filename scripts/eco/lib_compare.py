import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Values within 1% or 0.5 ps count as equal, as the sign-off tool's rebuilt check
# has them.
RELATIVE = 0.01
ABSOLUTE = 0.0005


def read_liberty(path):
    """Every attribute and table of the view, keyed by its place: pin, arc and name."""
    entries = {}
    stack = []
    arc = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if group:
            kind, name = group.groups()
            if kind == "timing":
                arc = {}
                stack.append(("timing", ""))
            else:
                stack.append((kind, name))
            continue
        if text == "}":
            if stack and stack[-1][0] == "timing":
                arc = None
            if stack:
                stack.pop()
            continue
        pins = [name for kind, name in stack if kind in ("pin", "bus")]
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and arc is not None:
            arc[attribute.group(1)] = attribute.group(2)
            continue
        values = re.match(r'values\s*\(\s*(.*)\)\s*;?', text)
        if values and pins:
            table = [kind for kind, _ in stack][-1]
            numbers = [float(item) for item in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
            key = (pins[-1], arc.get("related_pin", "") if arc else "", arc.get("timing_type", "") if arc else "", table)
            entries[key] = numbers
        elif attribute and pins and attribute.group(1) in ("capacitance", "direction", "max_transition"):
            entries[(pins[-1], "", "", attribute.group(1))] = attribute.group(2)
    return entries


def differs(old, new):
    if isinstance(old, str) or isinstance(new, str):
        return old != new
    if len(old) != len(new):
        return True
    return any(abs(a - b) > max(ABSOLUTE, RELATIVE * abs(a)) for a, b in zip(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="Liberty view of the start database")
    parser.add_argument("new", help="Liberty view of the changed database")
    parser.add_argument("--allowed", nargs="+", default=["cfg_*"], help="pins whose arcs may change")
    args = parser.parse_args()

    old, new = read_liberty(args.old), read_liberty(args.new)
    if not old or not new:
        print(f"LIB COMPARE FAIL: no tables read from {args.old if not old else args.new}")
        return 1
    moved, outside = [], []
    for key in sorted(set(old) | set(new)):
        if key in old and key in new and not differs(old[key], new[key]):
            continue
        pin, related, _, _ = key
        allowed = any(fnmatch.fnmatchcase(name, pattern) for name in (pin, related) if name
                      for pattern in args.allowed)
        (moved if allowed else outside).append(key)
    for key in outside:
        print(f"LIB COMPARE FAIL {Path(args.new).name}: {'/'.join(part for part in key if part)} moved")
    print(f"LIB COMPARE {Path(args.new).name}: {len(old)} entries, {len(moved)} moved on {' '.join(args.allowed)}, "
          f"{len(outside)} moved elsewhere")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
