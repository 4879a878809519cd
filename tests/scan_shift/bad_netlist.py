#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken: two stages swapped, or one link cut"""
import argparse
import re
import sys

from chains import read_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mode', choices=['swap', 'cut'], required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = read_chains(args.chains).get(args.chain, [])
    if len(names) < 4:
        sys.exit(f'FAIL: chain {args.chain} in {args.chains} is too short to break')
    position = len(names) // 2
    text = open(args.netlist).read()

    # SI connection of a stage, found by its escaped instance name
    matches = []
    for name in names[position:position + 3]:
        pattern = re.compile(r'\\' + re.escape(name) + r'\s+\([^;]*?\.SI\(([^()]*)\)', re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f'FAIL: no SI connection of {name} in {args.netlist}')
        matches.append(match)
    first, second, third = matches

    if args.mode == 'swap':
        # previous, second, first, third: the same length, in an order that the chain file does not give
        edits = [(first, third.group(1)), (second, first.group(1)), (third, second.group(1))]
        stage = f'positions {position} and {position + 1} swapped'
    else:
        edits = [(second, "1'b0")]
        stage = f'position {position + 1} takes 0 instead of position {position}'

    for match, net in sorted(edits, key=lambda edit: edit[0].start(1), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'bad input: chain {args.chain} of {args.netlist}, {stage}')


if __name__ == '__main__':
    main()
