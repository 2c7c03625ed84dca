#!/usr/bin/env python3
"""Global-route estimate against the sign-off extraction, layer by layer.

Reads one run's files, written by scripts/rc_correlation.tcl and by the
sign-off (make rc-correlation runs both):
  --def        the final layout as DEF (routed lengths by layer, vias)
  --ext        the sign-off's extracted SPEF
  --ext-slew   pin slews at SS on the final database with that SPEF
  --platform   stem of the estimate with the platform's RC (.spef .wl .slew)
  --own        stem of the estimate with flow/route_rc.tcl (.spef .slew), optional
  --platform-rc the platform's RC file, read for the values it sets
Prints the tables of doc/physical_plan.rst. With --write-rc FILE it writes
the project's per-layer values for the global-route estimate (flow/route_rc.tcl
is generated so).

Every signal net over 40 um of routed wire that all inputs hold is counted.
A file that is missing, or a line that can't be read, stops the script.
"""
import argparse
import collections
import math
import re
import statistics
import sys

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']
MIN_LENGTH = 40.0
SLEW_LIMIT = 320.0
HIGH_SLEW = 200.0


def fail(message):
    sys.exit('rc_correlation: ' + message)


def norm(name):
    return name.replace('\\', '')


def read_def(path):
    """Routed length by layer (um) and via count by cut layer of each net."""
    nets = {}
    dbu = None
    seg = re.compile(r'^(?:\+ ROUTED|\+ FIXED|NEW) (M\d+)\s+(.*)$')
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    with open(path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS '):
                break
        else:
            fail('no NETS section in ' + path)
        if dbu is None:
            fail('no UNITS in ' + path)
        name = None
        for line in f:
            s = line.strip()
            if s.startswith('END NETS'):
                break
            if s.startswith('- '):
                name = norm(s.split()[1])
                nets[name] = {'len': collections.Counter(), 'via': collections.Counter()}
                continue
            if not (s.startswith('+ ROUTED') or s.startswith('+ FIXED') or s.startswith('NEW')):
                continue
            m = seg.match(s)
            if not m or name is None:
                fail('unread routing line: ' + s[:80])
            layer, rest = m.group(1), m.group(2)
            rest = re.sub(r'^(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)', '', rest)
            pts = point.findall(rest)
            tail = point.sub('', rest).replace(';', '').split()
            if tail and tail[0] == 'RECT':
                continue
            if len(pts) >= 2:
                x0, y0 = float(pts[0][0]), float(pts[0][1])
                x1 = x0 if pts[1][0] == '*' else float(pts[1][0])
                y1 = y0 if pts[1][1] == '*' else float(pts[1][1])
                nets[name]['len'][layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
            if tail:
                via = re.match(r'VIA(\d)(\d)', tail[0])
                if not via:
                    fail('unread via %s in: %s' % (tail[0], s[:80]))
                nets[name]['via']['V' + via.group(1)] += 1
            elif len(pts) < 2:
                fail('unread routing line: ' + s[:80])
    if not nets:
        fail('no nets in ' + path)
    return nets


REPEATER = re.compile(r'^(load_slew|wire|max_length|max_cap|fanout|split|rebuffer)[0-9]+$')


def read_def_kinds(path):
    """Kind of each net: clock, repeated (a repair repeater drives it or is
    one of its loads) or other."""
    masters = {}
    kinds = {}
    with open(path) as f:
        section = None
        text = None
        name = None
        for line in f:
            s = line.strip()
            if s.startswith('COMPONENTS '):
                section = 'components'
                continue
            if s.startswith('NETS '):
                section = 'nets'
                continue
            if s.startswith('END COMPONENTS') or s.startswith('END NETS'):
                section = None
                continue
            if section == 'components' and s.startswith('- '):
                fields = s.split()
                masters[norm(fields[1])] = fields[2]
            elif section == 'nets':
                if s.startswith('- '):
                    text = s
                    name = None
                elif text is not None:
                    text += ' ' + s
                if text is not None and (s.endswith(';') or s.startswith('+') or s.startswith('NEW')):
                    head = text.split(' + ')[0]
                    name = norm(head.split()[1])
                    kinds[name] = 'other'
                    for inst, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                        inst = norm(inst)
                        if inst == 'PIN':
                            continue
                        master = masters.get(inst)
                        if master is None:
                            fail('net %s: no component %s' % (name, inst))
                        if re.match(r'(BUF|INV)', master) and REPEATER.match(inst.split('/')[-1]):
                            kinds[name] = 'repeated'
                    if '+ USE CLOCK' in text:
                        kinds[name] = 'clock'
                    text = None
                if name is not None and '+ USE CLOCK' in s:
                    kinds[name] = 'clock'
    if not masters or not kinds:
        fail('no components or nets in ' + path)
    return kinds


def read_spef(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of each net."""
    nets = {}
    names = {}
    cmul = rmul = None
    cur = None
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cmul = float(value) * {'PF': 1e3, 'FF': 1.0}[unit]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                rmul = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                if cmul is None or rmul is None:
                    fail('no units before *D_NET in ' + path)
                _, net, cap = line.split()[:3]
                net = norm(names.get(net, net))
                cur = nets[net] = {'c': float(cap) * cmul, 'r': 0.0}
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN', '*PORTS')):
                section = None
            elif line.startswith('*END'):
                section = None
                cur = None
            elif section == 'map' and re.match(r'\*\d+ ', line):
                key, value = line.split()[:2]
                names[key] = value
            elif section == 'res' and cur is not None and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail('unread resistor line in %s: %s' % (path, line[:80]))
                cur['r'] += float(fields[3]) * rmul
    if not nets:
        fail('no nets in ' + path)
    return nets


def read_wl(path):
    """Global-route wire length by layer (um) and via count of each net."""
    nets = {}
    with open(path) as f:
        header = f.readline().split()
        if header[:5] != ['tool', 'net', 'total_wl', '#pins', '#vias']:
            fail('unread header in ' + path)
        for line in f:
            t = line.split()
            if len(t) != len(header):
                fail('unread line in %s: %s' % (path, line[:80]))
            nets[norm(t[1])] = {'vias': int(t[4]), **{h[:-3]: float(v) for h, v in zip(header[5:], t[5:])}}
    return nets


def read_slew(path):
    slews = {}
    with open(path) as f:
        for line in f:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                fail('unread line in %s: %s' % (path, line[:80]))
            slews[norm(fields[0])] = (norm(fields[1]), float(fields[2]))
    return slews


def read_platform_rc(path):
    values = {}
    with open(path) as f:
        for line in f:
            m = re.match(r'\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
            if m:
                values[m.group(1)] = (float(m.group(2)) * 1e3, float(m.group(3)))
    for layer in LAYERS:
        if layer not in values:
            fail('no value for %s in %s' % (layer, path))
    return values


def fit(rows, target, columns, weighted):
    a = np.array([[row[c] for c in columns] for row in rows])
    y = np.array([target(row) for row in rows])
    if weighted:
        w = 1.0 / y
        x, *_ = np.linalg.lstsq(a * w[:, None], y * w, rcond=None)
    else:
        x, *_ = np.linalg.lstsq(a, y, rcond=None)
    return x, (a @ x) / y


def stats(values):
    if not values:
        return '-', '-'
    return '%.2f' % statistics.median(values), '%.2f' % max(values)


def main():
    ap = argparse.ArgumentParser()
    for key in ('def', 'ext', 'ext-slew', 'platform', 'platform-rc'):
        ap.add_argument('--' + key, required=True)
    ap.add_argument('--own')
    ap.add_argument('--write-rc')
    ap.add_argument('--run', default='this run')
    ap.add_argument('--kinds', action='store_true',
                    help='add a table by net kind: repair repeaters\' nets, clock nets, others')
    args = ap.parse_args()

    plat_rc = read_platform_rc(args.platform_rc)
    geo = read_def(getattr(args, 'def'))
    ext = read_spef(args.ext)
    est = read_spef(args.platform + '.spef')
    wl = read_wl(args.platform + '.wl')
    ext_slew = read_slew(args.ext_slew)
    est_slew = read_slew(args.platform + '.slew')
    own = own_slew = None
    if args.own:
        own = read_spef(args.own + '.spef')
        own_slew = read_slew(args.own + '.slew')

    rows = []
    for net, g in geo.items():
        length = sum(g['len'].values())
        if length <= MIN_LENGTH or net not in ext or net not in est or net not in wl:
            continue
        if own is not None and net not in own:
            continue
        row = {'net': net, 'length': length, 'ext': ext[net], 'est': est[net],
               'own': own[net] if own is not None else None,
               'dom': max(g['len'], key=lambda layer: g['len'][layer])}
        for layer in LAYERS:
            row['r_' + layer] = g['len'][layer]
            row['g_' + layer] = wl[net][layer]
        for cut in CUTS:
            row['v_' + cut] = g['via'][cut]
        row['g_vias'] = wl[net]['vias']
        rows.append(row)
    if len(rows) < 100:
        fail('only %d nets over %g um' % (len(rows), MIN_LENGTH))

    # the extraction per routed micron, with each cut layer's vias
    cols = ['r_' + l for l in LAYERS] + ['v_' + c for c in CUTS]
    cols = [c for c in cols if any(row[c] for row in rows)]
    xc, _ = fit(rows, lambda row: row['ext']['c'], cols, False)
    xr, rr = fit(rows, lambda row: row['ext']['r'], cols, False)
    ext_layer = {c[2:]: (r, cc) for c, r, cc in zip(cols, xr, xc)}

    # the project's values per global-route micron: the extraction fitted
    # on the global-route lengths, centred on its median, and scaled by the
    # estimate's own length against the reported one
    scale = statistics.median(row['est']['c'] / sum(plat_rc[l][1] * row['g_' + l] for l in LAYERS)
                              for row in rows if sum(row['g_' + l] for l in LAYERS) > 0)
    gcols = ['g_' + l for l in LAYERS]
    oc, cratio = fit(rows, lambda row: row['ext']['c'], gcols, True)
    orr, rratio = fit(rows, lambda row: row['ext']['r'], gcols + ['g_vias'], True)
    kc = 1.0 / (float(np.median(cratio)) * scale)
    kr = 1.0 / (float(np.median(rratio)) * scale)
    own_layer = {l: (orr[i] * kr, oc[i] * kc) for i, l in enumerate(LAYERS)}
    own_via = {c: ext_layer[c][0] for c in CUTS if c in ext_layer}

    # ratios by the layer that carries most of each net
    pins = collections.defaultdict(list)
    for pin, (net, slew) in ext_slew.items():
        pins[net].append(pin)
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows:
        for key, group in ((row['dom'], None), ('all', None)):
            bucket = groups[key]
            bucket['cap_p'].append(row['ext']['c'] / row['est']['c'])
            if row['own'] is not None:
                bucket['cap_o'].append(row['ext']['c'] / row['own']['c'])
            for pin in pins[row['net']]:
                routed = ext_slew[pin][1]
                if routed <= HIGH_SLEW:
                    continue
                if pin in est_slew and est_slew[pin][1] > 0:
                    bucket['slew_p'].append(routed / est_slew[pin][1])
                if own_slew is not None and pin in own_slew and own_slew[pin][1] > 0:
                    bucket['slew_o'].append(routed / own_slew[pin][1])

    print('Global-route estimate against the extraction, %s: %d signal nets over %g um of routed wire.'
          % (args.run, len(rows), MIN_LENGTH))
    print('The estimate reads %.3f of the capacitance that the platform values give on the reported '
          'global-route lengths (median).' % scale)
    print('Extraction fit per routed micron: median relative error of R %.4f.' % float(np.median(np.abs(rr - 1))))
    print()
    print('.. table: R in ohm/um and C in fF/um by layer')
    print()
    print('=====  ==========  ==========  ============  ============  ==========  ==========')
    print('layer  platform R  platform C  extracted R   extracted C   own R       own C')
    print('=====  ==========  ==========  ============  ============  ==========  ==========')
    for l in LAYERS:
        print('%-5s  %10.2f  %10.4f  %12.2f  %12.4f  %10.2f  %10.4f'
              % (l, plat_rc[l][0], plat_rc[l][1], ext_layer[l][0], ext_layer[l][1], own_layer[l][0], own_layer[l][1]))
    print('=====  ==========  ==========  ============  ============  ==========  ==========')
    print()
    print('Vias, extracted per cut layer: ' + ', '.join('%s %.2f ohm %.3f fF' % (c, v, ext_layer[c][1])
                                                        for c, v in own_via.items()))
    print()
    print('.. table: extracted/estimated net capacitance and routed/estimated pin slew (pins over %g ps '
          'routed), median and worst' % HIGH_SLEW)
    print()
    print('=====  =====  ============  ============  =====  ============  ============')
    print('layer  nets   C platform    C own         pins   slew platf.   slew own')
    print('=====  =====  ============  ============  =====  ============  ============')
    for key in LAYERS + ['all']:
        if key not in groups:
            continue
        b = groups[key]
        print('%-5s  %5d  %5s / %4s  %5s / %4s  %5d  %5s / %4s  %5s / %4s'
              % ((key, len(b['cap_p'])) + stats(b['cap_p']) + stats(b['cap_o'])
                 + (len(b['slew_p']),) + stats(b['slew_p']) + stats(b['slew_o'])))
    print('=====  =====  ============  ============  =====  ============  ============')
    worst = max(groups['all']['slew_o'] or groups['all']['slew_p'])
    target = 5 * math.floor(SLEW_LIMIT / worst / 5)
    print()
    print('Worst routed/estimated slew ratio %.3f (%s estimate): slew target at global route %d ps.'
          % (worst, 'own' if groups['all']['slew_o'] else 'platform', target))

    if args.kinds:
        print_kinds(read_def_kinds(getattr(args, 'def')), rows, pins, ext_slew, est_slew, own_slew)

    if args.write_rc:
        with open(args.write_rc, 'w') as f:
            f.write('# Per-layer resistance and capacitance for the global-route estimate,\n'
                    '# fitted to the sign-off extraction of %s (doc/physical_plan.rst,\n'
                    '# "Global-route estimate against extraction").\n'
                    '# Generated by scripts/rc_correlation.py (make rc-correlation); do not edit.\n'
                    '# Sourced after the platform\'s RC file in the global-route stage, where\n'
                    '# estimate_parasitics -global_routing is the estimate in use.\n' % args.run)
            for l in LAYERS:
                f.write('set_layer_rc -layer %s -resistance %.3e -capacitance %.3e\n'
                        % (l, own_layer[l][0] / 1e3, own_layer[l][1]))
            for c, v in own_via.items():
                f.write('set_layer_rc -via %s -resistance %.3e\n' % (c, v / 1e3))
        print('wrote ' + args.write_rc)


def print_kinds(kinds, rows, pins, ext_slew, est_slew, own_slew):
    """Extracted against estimated R, C and slew by the layer that carries
    most of each net, for each net kind; the own estimate where it was read."""
    slew = own_slew if own_slew is not None else est_slew
    estimate = 'own' if own_slew is not None else 'est'
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for row in rows:
        kind = kinds.get(row['net'])
        if kind is None:
            fail('no kind for net ' + row['net'])
        if row[estimate] is None:
            continue
        for key in ((kind, row['dom']), (kind, 'all')):
            bucket = groups[key]
            bucket['len'].append(row['length'])
            bucket['cap'].append(row['ext']['c'] / row[estimate]['c'])
            if row[estimate]['r'] > 0:
                bucket['res'].append(row['ext']['r'] / row[estimate]['r'])
            for pin in pins[row['net']]:
                routed = ext_slew[pin][1]
                if routed <= HIGH_SLEW or pin not in slew or slew[pin][1] <= 0:
                    continue
                bucket['slew'].append(routed / slew[pin][1])
    print()
    print('.. table: extracted/estimated (%s RC) net R, C and routed/estimated pin slew (pins over %g ps routed), '
          'median and worst, by net kind and main layer' % ('own' if estimate == 'own' else 'platform', HIGH_SLEW))
    print()
    print('=========  =====  =====  =======  ============  ============  =====  ============')
    print('kind       layer  nets   len um   R ratio       C ratio       pins   slew ratio')
    print('=========  =====  =====  =======  ============  ============  =====  ============')
    for kind in ('repeated', 'other', 'clock'):
        for layer in LAYERS + ['all']:
            b = groups.get((kind, layer))
            if not b:
                continue
            print('%-9s  %-5s  %5d  %7.1f  %5s / %4s  %5s / %4s  %5d  %5s / %4s'
                  % ((kind, layer, len(b['cap']), statistics.median(b['len'])) + stats(b['res']) + stats(b['cap'])
                     + (len(b['slew']),) + stats(b['slew'])))
    print('=========  =====  =====  =======  ============  ============  =====  ============')


if __name__ == '__main__':
    main()
