#!/usr/bin/env python3
"""Ground and coupling capacitance of nets in a SPEF file.

Sums each net's *CAP section: entries with one node are capacitance to
ground, entries with two nodes coupling to another net. Pin capacitance is
not in the file. Prints one line for each net whose name matches the
pattern, and fails if none does or if the file has no name map.

    spef_coupling.py FILE.spef 'clk_dsp_(root|tree)_'
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, pattern = sys.argv[1], re.compile(sys.argv[2])
    names = {}
    nets = []
    section = None
    current = None
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                unit = line.split()[1:3]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = None
                fields = line.split()
                name = names.get(fields[1], fields[1])
                current = [name, float(fields[2]), 0.0, 0.0] if pattern.search(name) else None
                if current:
                    nets.append(current)
            elif section == 'map' and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif current is not None:
                if line.startswith('*CAP'):
                    section = 'cap'
                elif line.startswith('*'):
                    section = None
                elif section == 'cap' and line.strip():
                    fields = line.split()
                    if len(fields) == 3:
                        current[2] += float(fields[2])
                    elif len(fields) == 4:
                        current[3] += float(fields[3])
                    else:
                        sys.exit(f'spef_coupling: unparsed line in {current[0]}: {line.strip()}')
    if not names:
        sys.exit(f'spef_coupling: no name map in {path}')
    if unit != ['1', 'PF']:
        sys.exit(f'spef_coupling: capacitance unit {unit} is not 1 PF')
    if not nets:
        sys.exit(f'spef_coupling: no net matches {sys.argv[2]}')
    print(f'{"net":40s} {"total":>7s} {"ground":>7s} {"coupling":>8s} {"share":>6s}')
    for name, total, ground, coupling in sorted(nets):
        if abs(ground + coupling - total) > 0.002 * max(total, 1e-3) + 1e-4:
            sys.exit(f'spef_coupling: {name} sums to {ground + coupling:.4f}, not its total {total:.4f}')
        share = coupling / total if total else 0.0
        print(f'{name:40s} {total:7.4f} {ground:7.4f} {coupling:8.4f} {share:6.1%}')


if __name__ == '__main__':
    main()
