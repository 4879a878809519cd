#!/usr/bin/env python3
"""Power of each level and its split, from signoff's output folders"""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ['clock', 'sequential', 'combinational', 'macro', 'pad']
LIBERTY_PARTS = ['internal', 'switching', 'leakage']
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
SRAM = re.compile(r'fakeram')
OWN_RUN = re.compile(r'each (\S+) counts with the ([0-9.]+) mW of its own run')
DECIMALS = re.compile(r'\.([0-9]+)$')
NO_OWN_RUN = re.compile(r'the power of (.+) is only what Liberty')

# The sums are made of figures that the report gives unrounded, so they must
# close within this. The note that names a block's own run rounds its power
# (to 11.6 mW for 11.6013 in run top-23), so each copy counts with the
# unrounded power of that run, read from the block's own folder, and the
# note must agree with it within its last printed digit.
TOLERANCE_MW = 0.01


class CannotRun(Exception):
    pass


def read_report(folder):
    path = folder / 'report.json'
    if not path.is_file():
        raise CannotRun(f'missing {path}')
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f'{path}: not JSON ({error})')
    try:
        power = report['checks']['power']
    except (KeyError, TypeError):
        raise CannotRun(f'{path}: no power check')
    if not isinstance(power, dict) or power.get('status') not in ('pass', 'open'):
        status = power.get('status') if isinstance(power, dict) else power
        raise CannotRun(f'{path}: power check status {status}')
    figures = {}
    for name in ['power'] + GROUPS + LIBERTY_PARTS:
        key = f'{name}_mw' if name == 'power' else f'{name}_power_mw'
        try:
            value = float(power['figures'][key]['value'])
        except (KeyError, TypeError, ValueError):
            raise CannotRun(f'{path}: no figure {key}')
        if not math.isfinite(value):
            raise CannotRun(f'{path}: figure {key} is {value}')
        figures[name] = value
    figures['workload_ns'] = power['figures'].get('workload_ns', {}).get('value')
    notes = power.get('notes', [])
    total_item = [item['text'] for item in power.get('items', []) if item.get('name') == 'total']
    return report, figures, notes, total_item[0] if total_item else ''


def read_instances(folder):
    path = folder / 'power' / 'instances.tsv'
    if not path.is_file():
        raise CannotRun(f'missing {path}')
    liberty_mw = {}
    copies = {}
    with path.open() as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise CannotRun(f'{path}: header {header}')
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER):
                raise CannotRun(f'{path}:{number}: {len(fields)} fields')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CannotRun(f'{path}:{number}: not a number in {fields[2:]}')
            cell = fields[1]
            liberty_mw[cell] = liberty_mw.get(cell, 0.0) + values[3] * 1e3
            copies[cell] = copies.get(cell, 0) + 1
    if not copies:
        raise CannotRun(f'{path}: no instance')
    return liberty_mw, copies


def read_macro_mw(name, root):
    # Included files add up and none overrides another, so a plain merge serves.
    added = {}
    pending = [root / 'signoff' / f'{name}.toml']
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise CannotRun(f'missing {path}')
        with path.open('rb') as source:
            config = tomllib.load(source)
        includes = config.get('include', [])
        pending += [root / item for item in ([includes] if isinstance(includes, str) else includes)]
        added.update(config.get('power', {}).get('macro_mw', {}))
    return added


def close(label, left, right, folder):
    if abs(left - right) > TOLERANCE_MW:
        raise CannotRun(f'{folder}: {label}: {left:.4f} mW against {right:.4f} mW')


def note_rounding(text):
    # half a unit of the last digit that the note prints
    match = DECIMALS.search(text)
    return 0.5 * 10 ** -(len(match.group(1)) if match else 0)


def split_level(folder, root, block_power):
    report, figures, notes, total_text = read_report(folder)
    name = report.get('name', '?')
    liberty_mw, copies = read_instances(folder)
    close('groups against the total', sum(figures[group] for group in GROUPS), figures['power'], folder)
    close('instances against internal, switching and leakage',
          sum(liberty_mw.values()), sum(figures[part] for part in LIBERTY_PARTS), folder)

    own_run = {}
    for match in filter(None, map(OWN_RUN.search, notes)):
        cell, text = match.group(1), match.group(2)
        if cell not in block_power:
            raise CannotRun(f'{folder}: each {cell} counts with its own run, and no sign-off folder of {cell} is given')
        exact = block_power[cell]
        if abs(float(text) - exact) > note_rounding(text) + 1e-9:
            raise CannotRun(f'{folder}: each {cell} counts with {text} mW, its run reads {exact:.4f} mW')
        own_run[cell] = exact
    added = read_macro_mw(name, root)
    srams = [cell for cell in copies if SRAM.match(cell)]
    blocks = [cell for cell in copies if not STANDARD_CELL.search(cell) and cell not in srams]

    # blocks without their own run's power
    for cell in blocks:
        if cell not in own_run:
            raise CannotRun(f'{folder}: {copies[cell]} x {cell} counted only by Liberty '
                            f'({liberty_mw[cell]:.3f} mW in all), not with the power of its own run')
    for note in notes:
        match = NO_OWN_RUN.search(note)
        if match and any(cell in match.group(1) for cell in blocks):
            raise CannotRun(f'{folder}: note says "{note}"')

    sram_liberty = sum(liberty_mw[cell] for cell in srams)
    sram_added = sum(copies[cell] * float(added.get(cell, 0.0)) for cell in srams)
    block_mw = sum(liberty_mw[cell] + copies[cell] * own_run[cell] for cell in blocks)
    close('macro power against Liberty, power.macro_mw and the blocks\' own runs',
          sram_liberty + sram_added + block_mw, figures['macro'], folder)

    return {
        'name': name,
        'folder': folder,
        'figures': figures,
        'total_text': total_text,
        'blocks': {cell: (copies[cell], own_run[cell]) for cell in blocks},
        'block_mw': block_mw,
        'srams': {cell: copies[cell] for cell in srams},
        'sram_liberty': sram_liberty,
        'sram_added': sram_added,
        'inputs': report.get('inputs', {}),
    }


def check_levels(levels):
    # A top must count the block with the figure of the block's run given here.
    by_name = {level['name']: level for level in levels}
    for level in levels:
        for cell, (count, per_copy) in level['blocks'].items():
            block = by_name.get(cell)
            if block is None:
                continue
            if abs(block['figures']['power'] - per_copy) > 0.0005:
                raise CannotRun(f'{level["name"]} counts {per_copy} mW a copy of {cell}, '
                                f'its run in {block["folder"]} reads {block["figures"]["power"]:.4f} mW')
            shared = [path for path in block['inputs'] if path.endswith('.gds') and path in level['inputs']]
            if not shared:
                raise CannotRun(f'the run in {block["folder"]} judged no GDS that {level["name"]} holds')
            differ = [path for path in shared if level['inputs'][path] != block['inputs'][path]]
            if differ:
                raise CannotRun(f'{level["name"]} and {cell} were run on different {", ".join(differ)}')


def print_table(levels):
    rows = [['level', 'total', 'tiles', 'SRAMs', 'own logic', 'clock', 'folder']]
    for level in levels:
        figures = level['figures']
        tiles = ' + '.join(f'{count} x {per_copy:.3f}' for count, per_copy in level['blocks'].values())
        srams = level['sram_liberty'] + level['sram_added']
        rows.append([
            level['name'],
            f'{figures["power"]:.2f}',
            f'{level["block_mw"]:.2f} ({tiles})' if tiles else '-',
            f'{srams:.2f} ({level["sram_liberty"]:.2f} + {level["sram_added"]:.2f})' if level['srams'] else '-',
            f'{figures["sequential"] + figures["combinational"]:.2f}',
            f'{figures["clock"]:.2f}',
            str(level['folder']),
        ])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print('Power in mW. The SRAMs count their Liberty power plus power.macro_mw, from the')
    print('typical-only fakeram model, so the figure of a level that holds them is an estimate.')
    for level in levels:
        print(f'{level["name"]}: {level["total_text"]}, {level["figures"]["workload_ns"]} ns of workload')


def write_bad_copy(folder, destination):
    # The top as run top-08 read it: the tiles' own runs not found, so each
    # copy counts only its Liberty, which has no power.
    report = json.loads((folder / 'report.json').read_text())
    power = report['checks']['power']
    removed = 0.0
    kept = []
    for note in power['notes']:
        match = OWN_RUN.search(note)
        if match:
            copies = read_instances(folder)[1].get(match.group(1), 0)
            removed += copies * float(match.group(2))
        else:
            kept.append(note)
    if removed == 0.0:
        raise CannotRun(f'{folder}: no block counts with its own run, so there is nothing to take out')
    power['notes'] = kept
    for key in ('power_mw', 'macro_power_mw'):
        power['figures'][key]['value'] -= removed
    (destination / 'power').mkdir(parents=True, exist_ok=True)
    (destination / 'report.json').write_text(json.dumps(report))
    (destination / 'power' / 'instances.tsv').symlink_to((folder / 'power' / 'instances.tsv').resolve())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folders', nargs='+', type=Path)
    parser.add_argument('--bad-copy', type=Path, help='write a copy of the one folder without its blocks\' own runs')
    args = parser.parse_args()
    try:
        if args.bad_copy:
            write_bad_copy(args.folders[0], args.bad_copy)
            return 0
        block_power = {}
        for folder in args.folders:
            report, figures = read_report(folder)[:2]
            block_power[report.get('name', '?')] = figures['power']
        levels = [split_level(folder, Path('.'), block_power) for folder in args.folders]
        check_levels(levels)
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL: {error}')
        return 1
    print_table(levels)
    print('PASS: power split of ' + ', '.join(level['name'] for level in levels))
    return 0


if __name__ == '__main__':
    sys.exit(main())
