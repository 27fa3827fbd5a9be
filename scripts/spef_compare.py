#!/usr/bin/env python3
"""Compares two extractions of one routed layout, net by net.

    spef_compare.py FIRST.spef SECOND.spef [LENGTHS]

Prints the spread of SECOND's total capacitance over FIRST's on nets of at
least 2 fF, and of their resistance, and the nets with the largest ratios.
LENGTHS, a file with one line per net ("name layer length_dbu ..."), adds a
least-squares fit of capacitance per micron and layer for each file. Made to
compare the router's extraction with OpenROAD's, which sign-off reads (run
record Closure on a second bank build).
"""
import sys

import numpy as np

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']


def parse(path):
    """name -> [total capacitance in pF, resistance sum in ohms]"""
    names, nets = {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and ' ' in line and not line.startswith(('*PORTS', '*D_NET')):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f'{path}: cannot read {line.strip()}')
                current = names.get(fields[1], fields[1])
                nets[current] = [float(fields[2]), 0.0]
                section = 'net'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN')):
                section = 'other'
            elif line.startswith('*END'):
                section, current = None, None
            elif section == 'res' and current:
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3])
    if not nets:
        raise SystemExit(f'{path}: no nets read')
    return nets


def quantiles(values):
    values = sorted(values)
    picks = [values[min(len(values) - 1, int(len(values) * q))] for q in (0, 0.05, 0.25, 0.5, 0.75, 0.95)]
    return ' '.join(f'{v:.3f}' for v in picks + [values[-1]])


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    first, second = parse(sys.argv[1]), parse(sys.argv[2])
    common = [n for n in first if n in second and first[n][0] >= 0.002]
    if not common:
        raise SystemExit('no common net of 2 fF or more')
    ratios = sorted((second[n][0] / first[n][0], n) for n in common)
    print(f'nets of 2 fF or more in both: {len(common)}')
    print('capacitance, second over first: min, 5%, 25%, 50%, 75%, 95%, max:', quantiles([r for r, _ in ratios]))
    print('resistance, second over first:', quantiles([second[n][1] / first[n][1] for n in common if first[n][1] > 0]))
    print('largest ratios:')
    for ratio, name in ratios[-10:]:
        print(f'  {name} {ratio:.3f} {first[name][0] * 1000:.2f} fF {second[name][0] * 1000:.2f} fF')
    if len(sys.argv) == 4:
        lengths = {}
        with open(sys.argv[3]) as handle:
            for line in handle:
                fields = line.split()
                per_layer = dict(zip(fields[1::2], (int(v) for v in fields[2::2])))
                lengths[fields[0]] = [per_layer.get(layer, 0) / 1000.0 for layer in LAYERS]
        for label, nets in (('first', first), ('second', second)):
            rows = [n for n in nets if n in lengths and sum(lengths[n]) > 5]
            matrix = np.array([lengths[n] for n in rows])
            totals = np.array([nets[n][0] * 1000 for n in rows])
            fit = np.linalg.lstsq(matrix, totals, rcond=None)[0]
            print(f'{label}: fF/um over {len(rows)} nets:', ' '.join(f'{l}={c:.4f}' for l, c in zip(LAYERS, fit)))


if __name__ == '__main__':
    main()
