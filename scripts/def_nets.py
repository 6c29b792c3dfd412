"""Writes a copy of a DEF that holds only the listed nets and the cells on them, without special
nets, so that a picture shows those nets alone.

usage: def_nets.py DEF LISTING OUT_DEF   (LISTING: the net is the second word of each line)
"""
import re
import sys

source, listing, out = sys.argv[1:4]
keep = {line.split()[1] for line in open(listing) if line.strip()}
lines = open(source).readlines()
result = []
section = None
entry = []
found = set()
for line in lines:
    if re.match(r'(SPECIALNETS|NETS) \d+ ;', line):
        section = line.split()[0]
        result.append(f'{section} {len(keep) if section == "NETS" else 0} ;\n')
        continue
    if section and line.startswith('END ' + section):
        section = None
        result.append(line)
        continue
    if section == 'SPECIALNETS':
        continue
    if section == 'NETS':
        entry.append(line)
        if line.rstrip().endswith(';'):
            name = re.match(r'\s*- (\S+)', entry[0]).group(1)
            if name in keep:
                result.extend(entry)
                found.add(name)
            entry = []
        continue
    result.append(line)
missing = keep - found
if missing:
    sys.exit(f'def_nets: not in {source}: {" ".join(sorted(missing))}')

# the cells on the kept nets
text = ''.join(result)
nets_text = text[text.index('\nNETS '):text.index('END NETS')]
cells = set(re.findall(r'\( (\S+) \S+ \)', nets_text)) - {'PIN'}
final = []
section = False
count_line = None
kept = []
for line in text.splitlines(keepends=True):
    if re.match(r'COMPONENTS \d+ ;', line):
        section = True
        continue
    if section and line.startswith('END COMPONENTS'):
        section = False
        final.append(f'COMPONENTS {len(kept)} ;\n')
        final.extend(kept)
        final.append(line)
        continue
    if section:
        match = re.match(r'\s*- (\S+)', line)
        if match and match.group(1) in cells:
            kept.append(line)
        continue
    final.append(line)
open(out, 'w').write(''.join(final))
