import argparse
from collections import defaultdict

import numpy as np
import pandas as pd

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4']


# SPEF TOTALS
# Per net: total capacitance in pF with the file's unit applied, and the sum of its resistors.
def spef_totals(path):
    scale = 1.0
    names = {}
    rows = {}
    state = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                parts = line.split()
                scale = float(parts[1]) * {'PF': 1.0, 'FF': 1e-3}[parts[2]]
            elif line.startswith('*NAME_MAP'):
                state = 'map'
            elif line.startswith('*D_NET'):
                parts = line.split()
                net = names.get(parts[1], parts[1]).replace('\\', '')
                capacitance = float(parts[2]) * scale
                resistance = 0.0
                state = 'net'
            elif line.startswith('*RES'):
                state = 'res'
            elif line.startswith('*END'):
                rows[net] = (capacitance, resistance)
                state = None
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                state = 'net'
            elif state == 'map' and line.startswith('*'):
                key, _, name = line.rstrip('\n').partition(' ')
                names[key] = name
            elif state == 'res':
                parts = line.split()
                if len(parts) >= 4:
                    resistance += float(parts[3])
    return pd.DataFrame.from_dict(rows, orient='index', columns=['capacitance', 'resistance'])


# ROUTED WIRES
# Per net: routed length on each layer in um and the number of vias of each cut layer, from
# the DEF's NETS section. A via is told by the prefix of its name.
def via_layer(name):
    low = name.lower()
    for layer in VIAS:
        if low.startswith(layer.lower()):
            return layer
    return None


def routed_wires(path):
    rows = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith('UNITS DISTANCE MICRONS'):
                per_um = float(line.split()[3])
            if line.startswith('NETS '):
                break
        statement = []
        for line in layout:
            if line.startswith('END NETS'):
                break
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            tokens = ' '.join(statement).split()
            statement = []
            if len(tokens) < 2 or tokens[0] != '-':
                continue
            length = defaultdict(float)
            vias = defaultdict(int)
            rule = ''
            layer = None
            last = None
            at = 0
            while at < len(tokens):
                token = tokens[at]
                if token == 'NONDEFAULTRULE':
                    rule = tokens[at + 1]
                elif token in ('ROUTED', 'NEW', 'FIXED') and at + 1 < len(tokens) and tokens[at + 1].startswith(('Metal', 'TopMetal')):
                    layer = tokens[at + 1]
                    last = None
                    at += 2
                    continue
                elif token == 'RECT':
                    at += 6
                    continue
                elif token == '(' and layer:
                    close = tokens.index(')', at)
                    x = last[0] if tokens[at + 1] == '*' else float(tokens[at + 1])
                    y = last[1] if tokens[at + 2] == '*' else float(tokens[at + 2])
                    if last is not None:
                        length[layer] += (abs(x - last[0]) + abs(y - last[1])) / per_um
                    last = (x, y)
                    at = close + 1
                    continue
                elif layer and last is not None and via_layer(token):
                    vias[via_layer(token)] += 1
                at += 1
            rows[tokens[1].replace('\\', '')] = [rule] + [length[name] for name in LAYERS] + [vias[name] for name in VIAS]
    return pd.DataFrame.from_dict(rows, orient='index', columns=['rule'] + LAYERS + VIAS)


# A file of another layout would be compared on the nets that the two share, with no error.
def of_layout(totals, wires, path):
    foreign = totals.index.difference(wires.index)
    if len(foreign):
        raise SystemExit('%s holds %d nets that the layout lacks (%s), so it belongs to another layout'
                         % (path, len(foreign), foreign[0]))
    return totals


# SLACKS
def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            if line.startswith('slack\tmax\t'):
                fields = line.rstrip('\n').split('\t')
                if fields[2] in ('setup', 'output setup'):
                    slacks[fields[5]] = float(fields[4])
    return pd.Series(slacks).sort_values()


def flow_slacks(path):
    table = pd.read_csv(path, sep='\t', index_col=0, keep_default_na=False)
    return table.slack_ns[~table.index.duplicated()]


def labelled(pairs):
    return dict(pair.split('=', 1) for pair in pairs)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description='Parasitics of the flow against sign-off, net by net and path by path.')
    parser.add_argument('--def', dest='layout', required=True, help='routed DEF')
    parser.add_argument('--signoff-spef', required=True)
    parser.add_argument('--signoff-timing', required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument('--path-nets', required=True, help='endpoint, net and driver of each stage of the worst paths')
    parser.add_argument('--spef', nargs='*', default=[], help='LABEL=FILE of the flow to compare net by net')
    parser.add_argument('--slacks', nargs='*', default=[], help='LABEL=FILE of endpoint slacks of the flow')
    parser.add_argument('--paths', type=int, default=100)
    arguments = parser.parse_args()

    wires = routed_wires(arguments.layout)
    signoff = of_layout(spef_totals(arguments.signoff_spef), wires, arguments.signoff_spef)
    nets = wires.join(signoff, how='inner')
    signal = nets[nets.rule == '']

    # PER LAYER
    # Least squares over the signal nets: capacitance on routed length, resistance on routed
    # length and vias. The via terms of capacitance are left out, so the layer values take them in.
    def fit(frame):
        capacitance = np.linalg.lstsq(frame[LAYERS].values, frame.capacitance.values * 1e3, rcond=None)[0]
        resistance = np.linalg.lstsq(frame[LAYERS + VIAS].values, frame.resistance.values, rcond=None)[0]
        return capacitance, resistance

    rows = []
    fits = {'sign-off': fit(signal)}
    for label, path in labelled(arguments.spef).items():
        if label.startswith('extraction'):
            fits[label] = fit(wires[wires.rule == ''].join(of_layout(spef_totals(path), wires, path), how='inner'))
    for label, (capacitance, resistance) in fits.items():
        rows.append([label] + ['%.3f / %.3f' % (resistance[at], capacitance[at]) for at in range(len(LAYERS))]
                    + ['%.1f' % resistance[len(LAYERS) + at] for at in range(len(VIAS))])
    print('Per layer, ohm/um and fF/um per routed um, and ohms per via:\n')
    print(table(['source'] + LAYERS + VIAS, rows))

    # NET TOTALS
    path_nets = pd.read_csv(arguments.path_nets, sep='\t', header=None, names=['endpoint', 'net', 'driver'])
    critical = set(path_nets.net.str.replace('\\', '', regex=False))
    groups = {'signal': nets.rule == '', 'clock': nets.rule != '',
              'worst paths': (nets.rule == '') & nets.index.isin(critical)}
    rows = []
    for label, path in labelled(arguments.spef).items():
        other = nets.join(of_layout(spef_totals(path), wires, path).add_suffix('_flow'), how='inner')
        row = [label]
        for name, chosen in groups.items():
            chosen = other[chosen.reindex(other.index, fill_value=False)]
            row.append('%.3f / %.3f' % (chosen.capacitance_flow.sum() / chosen.capacitance.sum(),
                                        chosen.resistance_flow.sum() / chosen.resistance.sum()))
        rows.append(row)
    routed = signal[LAYERS].sum(axis=1)
    print('\nNet totals against sign-off, capacitance / resistance (%d signal nets, %.1f m routed):\n'
          % (len(signal), routed.sum() / 1e6))
    print(table(['source'] + list(groups), rows))

    # WORST PATHS
    # The worst endpoints of sign-off, and all that fail there, with the slack of the same
    # endpoint by each of the flow's sources.
    reference = signoff_slacks(arguments.signoff_timing)
    failing = reference.index[reference < 0]
    sets = {'worst %d' % arguments.paths: reference.index[:arguments.paths], 'failing %d' % len(failing): failing}
    rows = [['sign-off', '%.3f' % reference.iloc[0], '%.1f' % reference[reference < 0].sum(), str(len(failing))]
            + [''] * (2 * len(sets))]
    for label, path in labelled(arguments.slacks).items():
        slacks = flow_slacks(path).reindex(reference.index)
        row = [label, '%.3f' % slacks.min(), '%.1f' % slacks[slacks < 0].sum(), str((slacks < 0).sum())]
        for chosen in sets.values():
            difference = slacks.loc[chosen] - reference.loc[chosen]
            row += ['%+.3f' % difference.mean(), '%.3f' % difference.abs().mean()]
        rows.append(row)
    header = ['source', 'worst', 'tns', 'failing']
    for name in sets:
        header += [name + ' difference', 'absolute']
    print('\nSetup slack at slow in ns, and its difference from sign-off at the same endpoints:\n')
    print(table(header, rows))


if __name__ == '__main__':
    main()
