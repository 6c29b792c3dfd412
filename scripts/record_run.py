#!/usr/bin/env python3
"""Append one row to the run table from the flow's build folder: the final stage's
figures where the flow has reached it, else those of detailed placement.

usage: record_run.py BUILD_DIR TABLE RUN_ID
RUN_COMMIT names the commit of a run made in an exported copy of the repository.
"""
import csv
import datetime
import os
import pathlib
import re
import subprocess
import sys

HEADER = ['run', 'date', 'commit', 'stage', 'wns_ps', 'tns_ps', 'hold_ps', 'overflow', 'drc',
          'cell_area_um2', 'cells', 'synth_cells', 'synth_area_um2', 'record']
NOTE = '# written by scripts/record_run.py (make record, or make record-final past routing, RUN=id) from build/flow; one row a run\n'


def fail(message):
    sys.exit(f'record_run: {message}')


def metrics(path):
    if not path.is_file():
        fail(f'{path} is missing')
    values = {}
    for line in path.read_text().splitlines():
        key, value = line.split('\t')
        values[key] = value
    return values


def synthesis(folder):
    """Cells and area of the synthesized netlist, SRAMs left out."""
    path = folder / 'cells.txt'
    if not path.is_file():
        fail(f'{path} is missing')
    total = None
    macros = [0, 0.0]
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2] == 'cells':
            total = (int(fields[0]), float(fields[1]))
        elif len(fields) == 3 and fields[2].startswith('fake'):
            macros[0] += int(fields[0])
            macros[1] += float(fields[1])
    if total is None:
        fail(f'{path} has no total line')
    return {'cells': str(total[0] - macros[0]), 'area': f'{total[1] - macros[1]:.1f}'}


def overflow(path):
    if not path.is_file():
        fail(f'{path} is missing')
    for line in path.read_text().splitlines():
        match = re.match(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$', line)
        if match:
            return match.group(3)
    fail(f'{path} has no total overflow line')


def commit():
    if os.environ.get('RUN_COMMIT'):
        return os.environ['RUN_COMMIT']
    head = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(['git', 'status', '--porcelain', 'rtl'], capture_output=True, text=True, check=True).stdout.strip()
    return head + ('+rtl' if dirty else '')


def routed(build):
    """Slack, overflow, router markers and cells of the final stage, where there is one."""
    final = metrics(build / '6_final' / 'metrics.tsv')
    log = build / '5_route' / 'route.log'
    markers = re.search(r'^routing: (\d+) violations$', log.read_text() if log.is_file() else '', re.M)
    if not markers:
        fail(f'{log} has no routing line')
    setup = [float(final[f'setup_slow_{clock}']) for clock in ('clk_core', 'clk_fe')]
    hold = min(float(final['hold_slow']), float(final['hold_fast']))
    return {
        'stage': 'final, extracted',
        'wns_ps': f'{min(setup):.1f}',
        'tns_ps': f"{float(final['tns_slow_clk_core']) + float(final['tns_slow_clk_fe']):.1f}",
        'hold_ps': f'{hold:.1f} (both corners)',
        'overflow': overflow(log),
        'drc': markers.group(1),
        'cell_area_um2': final['cell_area_um2'],
        'cells': final['cells'],
    }


def main():
    if len(sys.argv) != 4 or not sys.argv[3]:
        fail('usage: record_run.py BUILD_DIR TABLE RUN_ID')
    build, table, run = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    place = metrics(build / '3_place' / 'metrics.tsv')
    synth = synthesis(build / '1_synth')
    worst = [float(place[key]) for key in ('wns_clk_core', 'wns_clk_fe') if place.get(key, 'none') != 'none']
    if not worst:
        fail('no clock has a timed path')
    row = {
        'run': run,
        'date': datetime.date.today().isoformat(),
        'commit': commit(),
        'stage': 'detailed placement',
        'wns_ps': f'{min(worst):.1f}',
        'tns_ps': f"{float(place['tns_clk_core']) + float(place['tns_clk_fe']):.1f}",
        'hold_ps': place['hold_ideal'] + ' (ideal clocks)',
        'overflow': overflow(build / '3_place' / 'congestion' / 'congestion.log'),
        'drc': 'not routed',
        'cell_area_um2': place['cell_area_um2'],
        'cells': place['cells'],
        'synth_cells': synth['cells'],
        'synth_area_um2': synth['area'],
        'record': f'runs/{run}.rst' if pathlib.Path(f'runs/{run}.rst').is_file() else '',
    }
    if (build / '6_final' / 'metrics.tsv').is_file():
        row.update(routed(build))
    new = not table.exists()
    with table.open('a', newline='') as out:
        if new:
            out.write(NOTE)
        writer = csv.DictWriter(out, fieldnames=HEADER)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(','.join(row[key] for key in HEADER))


main()
