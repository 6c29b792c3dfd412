"""Splices the wiring of the scratch routing session into the patched DEF.

usage: c1_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

A net routed again whole takes its entry from the routed DEF. A net that only gained pins keeps
its own wires and gains those of its scratch branch net. Every other line of the patched DEF is
copied as it is.
"""
import re
import sys


def net_entries(lines):
    """Maps each net of the NETS section to the first and last line of its entry."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match and start is None:
            start = number
            name = match.group(1)
        if start is not None and line.rstrip().endswith(';'):
            entries[name] = (start, number)
            start = None
    return entries


def routing(lines, span):
    """The wiring statements of an entry, from its ROUTED keyword to its closing semicolon."""
    text = ''.join(lines[span[0]:span[1] + 1])
    match = re.search(r'\+ ROUTED (.*?)\s*;\s*$', text, re.S)
    if not match:
        return None
    return match.group(1)


LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']


def split_statements(wires):
    """The statements of a net's wiring, each without its NEW keyword."""
    return [part.strip() for part in re.split(r'\s+NEW\s+', wires.strip()) if part.strip()]


def points(statement):
    """Layer, the points (with * resolved) and the via name, if any, of one statement."""
    tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    found = []
    via = None
    index = 1
    while index < len(tokens):
        if tokens[index] == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = found[-1][0] if values[0] == '*' else int(values[0])
            y = found[-1][1] if values[1] == '*' else int(values[1])
            found.append((x, y, len(values) > 2))
            index = close + 1
        elif tokens[index] == 'RECT':
            index = tokens.index(')', index) + 1
        else:
            via = tokens[index]
            index += 1
    return layer, found, via


def junctions(branch_wires):
    """Layer and place of every point of a branch's wiring: wire ends, and both layers of a via."""
    result = set()
    for statement in split_statements(branch_wires):
        layer, found, via = points(statement)
        for x, y, _ in found:
            result.add((layer, x, y))
            if via and layer in LAYERS[:-1]:
                result.add((LAYERS[LAYERS.index(layer) + 1], x, y))
    return result


def split_at(own_wires, places):
    """A net's wiring with each straight segment cut where a branch meets it inside, so that the
    branch starts at a point of the net's own wiring."""
    out = []
    for statement in split_statements(own_wires):
        layer, found, via = points(statement)
        cuts = []
        if via is None and len(found) == 2 and not any(ext for _, _, ext in found):
            (x0, y0, _), (x1, y1, _) = found
            for place_layer, x, y in places:
                if place_layer != layer:
                    continue
                if x0 == x1 == x and min(y0, y1) < y < max(y0, y1):
                    cuts.append((x, y))
                elif y0 == y1 == y and min(x0, x1) < x < max(x0, x1):
                    cuts.append((x, y))
        if not cuts:
            out.append(statement)
            continue
        cuts.sort(key=lambda point: abs(point[0] - x0) + abs(point[1] - y0))
        chain = [(x0, y0)] + cuts + [(x1, y1)]
        for (ax, ay), (bx, by) in zip(chain, chain[1:]):
            out.append(f'{layer} ( {ax} {ay} ) ( {bx} {by} )')
    return out


def inside_own(branch_wires, own_statements):
    """A branch's statements less the straight segments that run along the net's own wiring,
    which the router draws over the branch's pin."""
    own = []
    for statement in own_statements:
        layer, found, via = points(statement)
        if via is None and len(found) == 2:
            own.append((layer, found[0][:2], found[1][:2]))
    kept = []
    for statement in split_statements(branch_wires):
        layer, found, via = points(statement)
        if via is None and len(found) == 2:
            (ax, ay), (bx, by) = found[0][:2], found[1][:2]
            covered = False
            for own_layer, (x0, y0), (x1, y1) in own:
                if own_layer != layer:
                    continue
                if ax == bx == x0 == x1 and min(y0, y1) <= min(ay, by) and max(ay, by) <= max(y0, y1):
                    covered = True
                elif ay == by == y0 == y1 and min(x0, x1) <= min(ax, bx) and max(ax, bx) <= max(x0, x1):
                    covered = True
            if covered:
                continue
        kept.append(statement)
    return kept


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).readlines()
    routed = open(routed_path).readlines()
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)

    replace = {}
    for line in open(changed_path):
        words = line.split()
        kind, name = words[0], words[1]
        if name not in patched_nets:
            sys.exit(f'c1 splice: {name} is not in the patched DEF')
        start, end = patched_nets[name]
        if kind == 'reroute':
            if name not in routed_nets or routing(routed, routed_nets[name]) is None:
                sys.exit(f'c1 splice: {name} was not routed')
            span = routed_nets[name]
            replace[start] = (end, routed[span[0]:span[1] + 1])
        else:
            branch = f'c1_branch_{name}'
            if branch not in routed_nets:
                sys.exit(f'c1 splice: no branch of {name} was routed')
            wires = routing(routed, routed_nets[branch])
            own = routing(patched, (start, end))
            if wires is None or own is None:
                sys.exit(f'c1 splice: {name} or its branch has no wires')
            own_statements = split_at(own, junctions(wires))
            text = ''.join(patched[start:end + 1])
            head = text[:text.index('+ ROUTED')]
            body = '\n      NEW '.join(own_statements + inside_own(wires, own_statements))
            replace[start] = (end, [head + '+ ROUTED ' + body + ' ;\n'])

    out = []
    number = 0
    while number < len(patched):
        if number in replace:
            end, new_lines = replace[number]
            out.extend(new_lines)
            number = end + 1
        else:
            out.append(patched[number])
            number += 1
    open(out_path, 'w').write(''.join(out))
    print(f'c1 splice: {sum(1 for s in replace)} nets spliced into {out_path}')


if __name__ == '__main__':
    main()
