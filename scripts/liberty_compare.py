#!/usr/bin/env python3
"""Compare the timing arcs of two Liberty views of the block.

Usage: liberty_compare.py OLD.lib NEW.lib [COUNT]

Reads every pin's timing groups (related pin, timing type) and their
cell_rise, cell_fall, rise_constraint and fall_constraint tables from both
files and prints the COUNT arcs (default 20) whose tables differ most, with
the largest and the mean difference (NEW - OLD) over the table's entries, in
the files' time unit. For a setup or hold constraint a positive difference
asks more of the chip; for a clock-to-output arc it is a later output.

Exits with 1 if either file holds no table, or if the two files do not hold
the same arcs with the same table sizes, since the figures would then not
compare like with like.
"""
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def parse(path):
    """Return {(pin, related pin, timing type, table): [values]}."""
    arcs = {}
    pin = related = kind = table = None
    in_values = False
    with open(path) as file:
        for line in file:
            if in_values:
                arcs[(pin, related, kind, table)].extend(float(x) for x in NUMBER.findall(line))
                in_values = ");" not in line
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin, related, kind, table = match.group(1), None, None, None
                continue
            match = re.match(r'\s*timing\s*\(', line)
            if match:
                related = kind = table = None
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                related = match.group(1).strip()
                continue
            match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)"?', line)
            if match:
                kind = match.group(1).strip()
                continue
            # a group opens: a table of interest, or another (a transition
            # table) whose values are not read
            match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if match:
                table = match.group(1) if match.group(1) in TABLES else None
                continue
            match = re.match(r"\s*values\s*\((.*)", line)
            if match and table is not None:
                key = (pin, related, kind, table)
                if key in arcs:
                    raise SystemExit(f"{path}: table {key} given twice")
                text = match.group(1)
                arcs[key] = [float(x) for x in NUMBER.findall(text)]
                in_values = ");" not in text
    return arcs


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 20
    old, new = parse(sys.argv[1]), parse(sys.argv[2])
    for path, arcs in ((sys.argv[1], old), (sys.argv[2], new)):
        if not arcs or not all(arcs.values()):
            print(f"FAIL {path}: no timing table, or an empty one")
            sys.exit(1)
    if set(old) != set(new):
        print(f"FAIL arcs differ: {len(set(old) - set(new))} only in the old view, "
              f"{len(set(new) - set(old))} only in the new one")
        sys.exit(1)
    rows = []
    for key in old:
        a, b = old[key], new[key]
        if len(a) != len(b):
            print(f"FAIL {key}: {len(a)} entries against {len(b)}")
            sys.exit(1)
        largest = max((y - x for x, y in zip(a, b)), key=abs)
        mean = sum(y - x for x, y in zip(a, b)) / len(a)
        rows.append((abs(largest), largest, mean, key))
    rows.sort(key=lambda row: (-row[0], row[3]))
    print(f"{len(rows)} tables compared, {sum(1 for row in rows if row[0] > 0)} differ")
    print(f"{'pin':18} {'related':10} {'timing type':14} {'table':16} {'largest':>8} {'mean':>8}")
    for _, largest, mean, (pin, related, kind, table) in rows[:count]:
        print(f"{pin:18} {related or '-':10} {kind:14} {table:16} {largest:+8.3f} {mean:+8.3f}")


if __name__ == "__main__":
    main()
