#!/usr/bin/env python3
"""Write runs/signoff.csv from the sign-off folders of both levels.

Usage: python3 runs/signoff_csv.py [build/signoff]

Takes, for each level, the figures that signoff prints on its 'figures:'
line (named in FIGURES below) from the level's report.json, at full
precision, and writes name,figure,value rows. A missing report or figure
stops the script.
"""
import json
import pathlib
import sys

FIGURES = {
    'iou_tile': ['cell_area_um2', 'core_area_um2', 'die_area_um2', 'excepted_endpoints',
                 'exceptions', 'hold_slack_ns', 'period_ns', 'power_mw', 'setup_slack_ns',
                 'synth_cells', 'timed_endpoints', 'wire_length_um'],
    'nms_top': ['bench_iou_lanes', 'bench_rescore_cycles', 'cell_area_um2', 'core_area_um2',
                'die_area_um2', 'excepted_endpoints', 'exceptions', 'hold_slack_ns',
                'max_delays_ns', 'period_ns', 'power_mw', 'rescore_lane_cycles',
                'setup_slack_ns', 'synth_cells', 'timed_endpoints', 'wire_length_um'],
}


def value(number):
    if isinstance(number, float) and number.is_integer():
        return str(int(number))
    if isinstance(number, float):
        return str(round(number, 6))
    return str(number)


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else 'build/signoff')
    rows = ['name,figure,value']
    for level, names in FIGURES.items():
        figures = json.loads((root / level / 'report.json').read_text())['figures']
        for name in names:
            if name not in figures:
                sys.exit(f'signoff_csv: {level} has no figure {name}')
            rows.append(f'{level},{name},{value(figures[name])}')
    pathlib.Path('runs/signoff.csv').write_text('\n'.join(rows) + '\n')


if __name__ == '__main__':
    main()
