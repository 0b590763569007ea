"""Drop by layer of one rail: python3 ir_layers.py GRID.sp X0 Y0 X1 Y1 [...]

GRID.sp is the rail's resistive netlist from OpenROAD (write_pg_spice, after the
same setup as the IR analysis). The node voltages are solved by conjugate
gradients, and for each box (um) the drop of the nodes on each layer is given as
a percentage of the supply. Exits 1 if the solve does not converge.
"""
import re
import sys

import numpy as np

NODE = re.compile(r'(?:ITermNode|Node)_(M\d+)_(\d+)_(\d+)$')


def read(path):
    resistors, sinks, sources = [], [], []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0].startswith('R'):
            resistors.append((fields[1], fields[2], float(fields[3].split('=')[1])))
        elif fields[0].startswith('I'):
            sinks.append((fields[1], float(fields[4])))
        elif fields[0].startswith('V'):
            sources.append((fields[1], float(fields[4])))
    if not resistors or not sinks or not sources:
        sys.exit(f'{path}: no grid, sink or source')
    return resistors, sinks, sources


def solve(resistors, sinks, sources):
    index = {}
    for a, b, _ in resistors:
        index.setdefault(a, len(index))
        index.setdefault(b, len(index))
    for name, _ in sinks + sources:
        index.setdefault(name, len(index))
    count = len(index)
    a = np.array([index[r[0]] for r in resistors])
    b = np.array([index[r[1]] for r in resistors])
    g = 1.0 / np.array([r[2] for r in resistors])
    fixed = np.zeros(count, bool)
    volts = np.zeros(count)
    for name, value in sources:
        fixed[index[name]] = True
        volts[index[name]] = value
    current = np.zeros(count)
    for name, value in sinks:
        current[index[name]] -= value

    def apply(x):
        y = np.zeros(count)
        d = g * (x[a] - x[b])
        np.add.at(y, a, d)
        np.add.at(y, b, -d)
        y[fixed] = 0.0
        return y

    diagonal = np.zeros(count)
    np.add.at(diagonal, a, g)
    np.add.at(diagonal, b, g)
    diagonal[diagonal == 0] = 1.0
    x = volts.copy()
    x[~fixed] = volts[fixed].mean()
    r = current - apply(x)
    r[fixed] = 0.0
    z = r / diagonal
    p = z.copy()
    rz = r @ z
    for _ in range(100000):
        q = apply(p)
        step = rz / (p @ q)
        x += step * p
        r -= step * q
        if np.abs(r).max() < 1e-12:
            return index, x
        z = r / diagonal
        rz, old = r @ z, rz
        p = z + (rz / old) * p
    sys.exit('no convergence')


def main():
    if len(sys.argv) < 6 or (len(sys.argv) - 2) % 4:
        sys.exit(__doc__)
    resistors, sinks, sources = read(sys.argv[1])
    index, x = solve(resistors, sinks, sources)
    supply = max(v for _, v in sources)
    for name, _ in sinks:
        print(f'sink {name}: {100 * (supply - x[index[name]]) / supply:.3f}%')
    numbers = [float(v) for v in sys.argv[2:]]
    for k in range(0, len(numbers), 4):
        x0, y0, x1, y1 = numbers[k:k + 4]
        layers = {}
        for name, i in index.items():
            match = NODE.match(name)
            if not match:
                continue
            px, py = int(match.group(2)) / 1000, int(match.group(3)) / 1000
            if x0 <= px <= x1 and y0 <= py <= y1:
                layers.setdefault(match.group(1), []).append(100 * (supply - x[i]) / supply)
        print(f'box {x0:g} {y0:g} {x1:g} {y1:g}')
        for layer in sorted(layers, key=lambda n: int(n[1:])):
            drops = np.array(layers[layer])
            print(f'  {layer:4s} nodes {len(drops):6d}  median {np.median(drops):.3f}%  max {drops.max():.3f}%')


if __name__ == '__main__':
    main()
