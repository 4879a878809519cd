#!/usr/bin/env python3
"""Chain lengths and the per-stage check of scan_shift_tb.sv, from the chain files"""
import argparse
import re
import sys

TILES = 8
TILE_CHAINS = 4


def read_chains(path):
    chains = {}
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line or line.startswith('#') or line.startswith('chain\t'):
                continue
            fields = line.split('\t')
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
                sys.exit(f'FAIL: {path}:{number}: not "chain<TAB>position<TAB>instance": {line!r}')
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if name in names:
                sys.exit(f'FAIL: {path}:{number}: {name} stands in two places')
            names.add(name)
            chains.setdefault(chain, {})
            if position in chains[chain]:
                sys.exit(f'FAIL: {path}:{number}: chain {chain} position {position} given twice')
            chains[chain][position] = name
    ordered = {}
    for chain, stages in chains.items():
        if sorted(stages) != list(range(len(stages))):
            sys.exit(f'FAIL: {path}: positions of chain {chain} are not 0 to {len(stages) - 1}')
        ordered[chain] = [stages[position] for position in range(len(stages))]
    return ordered


def scan_flops(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*SDF\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s', line)
            if match:
                names.add(match.group(1).lstrip('\\'))
    return names


def need_all(chains, netlist, path):
    """Every scan flop of the netlist stands in exactly one chain."""
    listed = {name for names in chains.values() for name in names}
    flops = scan_flops(netlist)
    for names, where in ((flops - listed, f'in no chain of {path}'), (listed - flops, f'not in {netlist}')):
        if names:
            sys.exit(f'FAIL: {len(names)} scan flops {where}, such as {sorted(names)[0]}')


def need(chains, wanted, path):
    if sorted(chains) != list(wanted):
        sys.exit(f'FAIL: {path} has chains {sorted(chains)}, expected {list(wanted)}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', choices=['iou_tile', 'nms_top'], required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tile-chains')
    parser.add_argument('--tile-netlist')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # stages as (path in the netlist, name in the chain file)
    stages = {}
    if args.level == 'iou_tile':
        tile = read_chains(args.chains)
        need(tile, range(TILE_CHAINS), args.chains)
        need_all(tile, args.netlist, args.chains)
        for chain, names in tile.items():
            stages[chain] = [(f'dut.\\{name} ', name) for name in names]
        count = TILE_CHAINS
    else:
        tile = read_chains(args.tile_chains)
        need(tile, range(TILE_CHAINS), args.tile_chains)
        need_all(tile, args.tile_netlist, args.tile_chains)
        top = read_chains(args.chains)
        need(top, range(TILE_CHAINS, 2 * TILE_CHAINS), args.chains)
        need_all(top, args.netlist, args.chains)
        for chain, names in tile.items():
            stages[chain] = [(f'dut.u_tile{index}.\\{name} ', f'u_tile{index}/{name}')
                             for index in range(TILES) for name in names]
        for chain, names in top.items():
            stages[chain] = [(f'dut.\\{name} ', name) for name in names]
        count = 2 * TILE_CHAINS

    lengths = [len(stages[chain]) for chain in range(count)]
    if min(lengths) == 0:
        sys.exit('FAIL: a chain has no stages')
    longest = max(lengths)

    with open(f'{args.out}/chains.svh', 'w') as out:
        out.write(f'// {args.level}: {args.chains}\n')
        out.write(f'localparam int CHAINS = {count};\n')
        out.write(f'localparam int STAGES = {sum(lengths)};\n')
        # every stage holds a pattern bit once the longest chain is full
        out.write(f'localparam int LOADED = {longest - 1};\n')
        out.write(f'localparam int CYCLES = {2 * longest};\n')
        for function, values in (('chain_length', lengths),
                                 ('chain_start', [sum(lengths[:chain]) for chain in range(count)])):
            out.write(f'function automatic int {function}(input int chain);\n')
            out.write('  case (chain)\n')
            for chain, value in enumerate(values):
                out.write(f'    {chain}: return {value};\n')
            out.write('    default: return 0;\n')
            out.write('  endcase\n')
            out.write('endfunction\n')

    # QN of every stage, chain by chain in the order of the chain files
    with open(f'{args.out}/stages.svh', 'w') as out, open(f'{args.out}/stages.tsv', 'w') as names:
        out.write('wire stage_qn [STAGES];\n')
        index = 0
        for chain in range(count):
            for position, (path, name) in enumerate(stages[chain]):
                out.write(f'assign stage_qn[{index}] = {path}.QN;\n')
                names.write(f'{chain}\t{position}\t{name}\n')
                index += 1
    print(f'chains: {", ".join(map(str, lengths))} stages')


if __name__ == '__main__':
    main()
