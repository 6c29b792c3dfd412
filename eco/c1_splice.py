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
            text = ''.join(patched[start:end + 1]).rstrip()
            text = text[:-1].rstrip() + '\n      NEW ' + wires + ' ;\n'
            replace[start] = (end, [text])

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
