#!/usr/bin/env python3
"""Summary of rate_mux_sweep.tcl logs: the cell choices whose core_clk
distortion at the rate mux is smallest at SS and FF together.

usage: rate_mux_sweep.py LIMIT_PS SS_LOG... -- FF_LOG...

Every line of the logs must be a combo line, an 'as built' line, a 'cells'
line or a kit warning; anything else stops the summary, and so does a choice
that one corner has and the other has not.
"""
import re
import sys


def read(paths):
    combos, built = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip('\n')
                fields = line.split()
                if line.startswith('combo '):
                    if len(fields) != 9 or fields[5] != 'd':
                        sys.exit(f'rate_mux_sweep: unparsed line in {path}: {line}')
                    combos[tuple(fields[1:5])] = float(fields[6])
                elif line.startswith('as built d '):
                    built = float(fields[3])
                elif line.startswith('cells ') or re.match(r'^\[WARNING STA-1140\]', line) or not line:
                    continue
                else:
                    sys.exit(f'rate_mux_sweep: unparsed line in {path}: {line}')
    if built is None:
        sys.exit('rate_mux_sweep: no as-built line')
    return combos, built


def main():
    limit = float(sys.argv[1])
    split = sys.argv.index('--')
    ss, ss_built = read(sys.argv[2:split])
    ff, ff_built = read(sys.argv[split + 1:])
    if set(ss) != set(ff):
        sys.exit(f'rate_mux_sweep: {len(set(ss) ^ set(ff))} choices in one corner only')
    if not ss:
        sys.exit('rate_mux_sweep: no combo lines')
    ranked = sorted(ss, key=lambda key: max(abs(ss[key]), abs(ff[key])))
    print(f'as built: distortion {ss_built:+.3f} ps at SS, {ff_built:+.3f} ps at FF')
    print(f'{len(ranked)} choices of port buffer, gate, join and first trunk buffer; best ten:')
    for key in ranked[:10]:
        print('  ' + ' '.join(f'{cell:<22}' for cell in key) + f' SS {ss[key]:+.3f} FF {ff[key]:+.3f}')
    passing = [key for key in ranked if max(abs(ss[key]), abs(ff[key])) <= limit]
    print(f'{len(passing)} choices within +-{limit} ps at both corners')


main()
