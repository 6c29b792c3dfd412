"""Sorts the scratch routing session's violations. Those among held wires alone come from their
special-wiring copies, whose segments each end, and those between a branched net and its own
branch, or about the pieces of a branch's pin, join one net once spliced, except cut spacing,
which holds within a net too. The rest involve a routed net of the patch.

usage: c1_route_faults.py ROUTE_DRC_REPORT CHANGED_NETS
Prints the three counts and each violation of the last kind. It judges nothing: the router sees
a branch's pin as pieces of wire whose ends and corners are not ends in the spliced layout, so
the sign-off's routing check on the final layout decides.
"""
import re
import sys

text = open(sys.argv[1]).read()
routed = set()
for line in open(sys.argv[2]):
    words = line.split()
    routed.add(words[1] if words[0] == 'reroute' else 'c1_branch_' + words[1])
items = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?) on Layer (\S+)', text)
if text.count('violation type:') != len(items):
    sys.exit('c1 route faults: a violation of the report was not parsed')
held = 0
own = 0
others = []
for kind, sources, box, layer in items:
    nets = set(re.findall(r'net:(\S+)', sources))
    bases = {name[len('c1_branch_'):] if name.startswith('c1_branch_') else name for name in nets}
    branched = any(name.startswith('c1_branch_') for name in nets)
    if not nets & routed:
        held += 1
    elif branched and (kind == 'Apart' or len(bases) == 1) and 'Cut' not in kind:
        own += 1
    else:
        others.append(f'{kind} on {layer} at {box}: {sources.strip()}')
print(f'c1 route faults: {held} among held wires, {own} between a net and its own branch, {len(others)} others')
for line in others:
    print(f'  {line}')
