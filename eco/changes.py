#!/usr/bin/env python3
import re
import sys

CHANGE_SHARE_MAX = 3.0
FILL = re.compile(r"^FILLER_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    sys.exit(f"changes: {message}")


def components(path):
    cells = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, cell, _, x, y, orient = match.groups()
                    cells[name] = (cell, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    fail(f"{path}: unplaced or unread component line: {line.strip()}")
    if not cells:
        fail(f"{path} has no placed components")
    return cells


def main():
    if len(sys.argv) != 3:
        fail("usage: changes.py START_DEF FINAL_DEF")
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    start_cells = {name: value for name, value in start.items() if not FILL.match(name)}
    final_cells = {name: value for name, value in final.items() if not FILL.match(name)}

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = []
    moved = []
    for name in set(start_cells) & set(final_cells):
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:] != after[1:]:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)

    # the share is of the placed logic cells, with taps and SRAMs aside as in the area check
    logic = sum(1 for cell, *_ in start_cells.values() if not PHYSICAL.match(cell))
    share = 100 * changed / logic

    print(f"start          {logic} cells, {len(start_cells) - logic} taps and SRAMs, {len(start) - len(start_cells)} fill")
    print(f"final          {len(final_cells)} cells and taps, {len(final) - len(final_cells)} fill")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = ", ".join(sorted(names)[:8])
        print(f"{label:<14} {len(names)}{': ' + shown if shown else ''}{' ...' if len(names) > 8 else ''}")
    ok = share <= CHANGE_SHARE_MAX
    print(f"change_share   {'pass' if ok else 'FAIL'}  {changed} of {logic} cells added, removed, resized or moved "
          f"({share:.2f} %), at most {CHANGE_SHARE_MAX:.0f} %")
    sys.exit(0 if ok else 1)


main()
