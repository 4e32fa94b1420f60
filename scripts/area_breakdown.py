#!/usr/bin/env python3
"""Area breakdown of a layout and of its synthesized netlist, from the instance lists that
scripts/area_dump.tcl writes: count and area by class and by unit, logic by drive strength, the
threshold-voltage share of each class, and the repair buffers by the step that put them in and by what
their nets need. Writes a reStructuredText page. Any line that does not parse, an instance whose origin
or class is not known, a missing input or an empty list ends the run with an error and exit code 1.

Classes (standard-cell area counts every class but macros, taps and fillers):
  scan flops, plain flops, clock gates, clock-tree buffers (the tree builder's clkbuf_*, the skew
  schedule's sched_* chains), hold buffers (hold repair's holdN), repair buffers (rebufferN, inputN,
  outputN, load_slewN, scan_out_buffer_N), logic rebuilt by repair (remapN), logic from synthesis by
  drive strength (the smallest drive of its family and threshold voltage among the cells of the same
  list, or larger), ties, taps.

Repair buffers by cause. The step is known from the names and, for rebufferN, from the placement's
instance list: those there were put in by timing-driven placement, the others by setup repair after the
tree. What each buffer serves is measured on the net that it sits on, traced back through buffers to the
gate that drives it (its root net): the loads at the end of the buffer tree and the span of the driver and
those loads (half-perimeter, um).
  ports         inputN and outputN, one on each port (port buffering)
  slew          load_slewN (the placement's design repair, which logs them as slew repairs)
  scan port     scan_out_buffer_N (the scan stitching)
  fanout        a rebuffer on a root net of FANOUT_LOADS loads or more
  wire length   a rebuffer on a root net of fewer loads that spans LONG_SPAN um or more
  setup         any other rebuffer: few loads close together, buffered to take load off the late ones
Capacitance is not told apart from fanout: no step logs it, and on a root net of many loads both hold.
"""
import argparse
import collections
import re
import sys

FANOUT_LOADS = 64
LONG_SPAN = 150.0

SYNTH_NAME = re.compile(r'^(_\d+_|.*[.$].*|\\?(u_|g_engine).*)$')
TREE_NAME = re.compile(r'^(clkbuf_.*|sched_.*|clkload.*)$')
HOLD_NAME = re.compile(r'^hold\d+$')
REPAIR_NAME = re.compile(r'^(rebuffer\d+|input\d+|output\d+|load_slew\d+|scan_out_buffer_\d+)$')
REMAP_NAME = re.compile(r'^remap\d+$')
TAP_NAME = re.compile(r'^(TAP_|PHY_EDGE_ROW_)')
MASTER = re.compile(r'^(?P<family>[A-Za-z0-9]+?)(x(?P<drive>\d+(p\d+)?f?|p\d+))?_ASAP7_75t_(?P<vt>L|SL|R)$')
UNIT = re.compile(r'^\\?((u_|g_engine)[^.\\]*(\\?\[\d+\\?\])?)')

CLASS_ORDER = ['scan flops', 'plain flops', 'clock gates', 'logic, smallest drive', 'logic, larger drive',
               'logic rebuilt by repair', 'clock-tree buffers', 'hold buffers', 'repair buffers', 'ties',
               'taps', 'fillers', 'macros']
NOT_CELLS = {'taps', 'fillers', 'macros'}
REASONS = ['ports', 'slew', 'scan port', 'fanout', 'wire length', 'setup']


class Fail(Exception):
    pass


def read_dump(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise Fail(f'no instance list at {path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()
    if len(lines) < 3 or not lines[0].startswith('source\t'):
        raise Fail(f'{path} has no header')
    end = lines[-1].split('\t')
    if end[0] != 'end' or len(end) != 2 or not end[1].isdigit():
        raise Fail(f'{path} has no end line, so it was cut short')
    insts = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split('\t')
        if len(fields) != 10 or fields[0] != 'inst':
            raise Fail(f'{path} line {number} does not parse: {line[:120]}')
        _, name, master, mtype, area, x, y, inputs, outputs, clock = fields
        try:
            area, x, y = float(area), float(x), float(y)
        except ValueError:
            raise Fail(f'{path} line {number} has a bad number: {line[:120]}')
        pins_in = [pin.split('=', 1) for pin in inputs.split()]
        pins_out = [pin.split('=', 1) for pin in outputs.split()]
        if any(len(pin) != 2 for pin in pins_in + pins_out) or clock not in ('0', '1'):
            raise Fail(f'{path} line {number} has a bad pin list: {line[:120]}')
        insts[name] = dict(master=master, type=mtype, area=area, x=x, y=y, inputs=pins_in,
                           outputs=pins_out, clock=clock == '1')
    if len(insts) != int(end[1]):
        raise Fail(f'{path} lists {len(insts)} instances, its end line {end[1]}')
    return lines[0].split('\t', 1)[1], insts


def placed_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fail(f'no placement DEF at {path}: {error}')
    start = text.find('\nCOMPONENTS ')
    stop = text.find('\nEND COMPONENTS')
    if start < 0 or stop < 0:
        raise Fail(f'{path} has no COMPONENTS section')
    names = set(re.findall(r'^\s*- (\S+) ', text[start:stop], re.M))
    if not names:
        raise Fail(f'{path} lists no components')
    return names


def vt_of(master):
    match = MASTER.match(master)
    return match.group('vt') if match else None


def classify(name, inst, families):
    master, mtype = inst['master'], inst['type']
    if mtype == 'BLOCK':
        return 'macros'
    if mtype == 'CORE_WELLTAP' or TAP_NAME.match(name):
        return 'taps'
    if mtype in ('CORE_SPACER', 'CORE_ANTENNACELL') or master.startswith('FILLER'):
        return 'fillers'
    match = MASTER.match(master)
    if not match:
        raise Fail(f'master {master} of {name} does not parse')
    family = match.group('family')
    if family.startswith('TIE'):
        return 'ties'
    if TREE_NAME.match(name):
        return 'clock-tree buffers'
    if HOLD_NAME.match(name):
        return 'hold buffers'
    if REPAIR_NAME.match(name):
        return 'repair buffers'
    if REMAP_NAME.match(name):
        return 'logic rebuilt by repair'
    if not SYNTH_NAME.match(name):
        raise Fail(f'instance {name} ({master}) has a name that no known step gives')
    if family.startswith('SDF'):
        return 'scan flops'
    if family.startswith('DFF'):
        return 'plain flops'
    if family.startswith('ICG'):
        return 'clock gates'
    smallest = min(families[(family, match.group('vt'))])
    return 'logic, smallest drive' if inst['area'] <= smallest + 1e-9 else 'logic, larger drive'


def build(insts):
    driver, sinks = {}, collections.defaultdict(list)
    for name, inst in insts.items():
        for _, net in inst['outputs']:
            driver[net] = name
        for pin, net in inst['inputs']:
            sinks[net].append((name, pin))
    return driver, sinks


def units(insts, sinks):
    # Synthesis names only registers and macros by their unit, so any other cell joins the unit of the
    # first named cell that it drives (the floorplan's rule), found over as many passes as needed.
    unit_of = {}
    for name in insts:
        match = UNIT.match(name)
        if match:
            unit_of[name] = match.group(1).replace('\\', '')
    left = [name for name in insts if name not in unit_of]
    while left:
        still = []
        for name in left:
            found = None
            for _, net in insts[name]['outputs']:
                for sink, _ in sinks.get(net, []):
                    if sink in unit_of:
                        found = unit_of[sink]
                        break
                if found:
                    break
            if found:
                unit_of[name] = found
            else:
                still.append(name)
        if len(still) == len(left):
            break
        left = still
    for name in left:
        unit_of[name] = 'top'
    return unit_of


def buffer_causes(insts, classes, driver, sinks, placed):
    is_buffer = {name for name, cls in classes.items() if cls in ('repair buffers', 'hold buffers')}

    def root(name):
        net = insts[name]['inputs'][0][1] if insts[name]['inputs'] else None
        hops = 0
        while net in driver and driver[net] in is_buffer and hops < 1000:
            net = insts[driver[net]]['inputs'][0][1]
            hops += 1
        return net

    leaf_cache = {}

    def leaves(net):
        if net in leaf_cache:
            return leaf_cache[net]
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for sink, _ in sinks.get(current, []):
                if sink in is_buffer:
                    stack.extend(net for _, net in insts[sink]['outputs'])
                else:
                    found.append(sink)
        leaf_cache[net] = found
        return found

    causes = {}
    for name, cls in classes.items():
        if cls != 'repair buffers':
            continue
        if re.match(r'(input|output)\d+$', name):
            causes[name] = ('port buffering', 'ports', 0, 0.0)
            continue
        if name.startswith('load_slew'):
            causes[name] = ('placement repair', 'slew', 0, 0.0)
            continue
        if name.startswith('scan_out_buffer'):
            causes[name] = ('scan stitching', 'scan port', 0, 0.0)
            continue
        step = 'timing-driven placement' if placed is not None and name in placed else 'setup repair'
        net = root(name)
        loads = leaves(net) if net else []
        points = [insts[load] for load in loads]
        if net in driver:
            points.append(insts[driver[net]])
        span = 0.0
        if points:
            span = (max(p['x'] for p in points) - min(p['x'] for p in points) +
                    max(p['y'] for p in points) - min(p['y'] for p in points))
        if len(loads) >= FANOUT_LOADS:
            reason = 'fanout'
        elif span >= LONG_SPAN:
            reason = 'wire length'
        else:
            reason = 'setup'
        causes[name] = (step, reason, len(loads), span)
    return causes


def analyse(path, placed_def=None):
    source, insts = read_dump(path)
    families = collections.defaultdict(list)
    for inst in insts.values():
        match = MASTER.match(inst['master'])
        if match:
            families[(match.group('family'), match.group('vt'))].append(inst['area'])
    classes = {name: classify(name, inst, families) for name, inst in insts.items()}
    driver, sinks = build(insts)
    unit_of = units(insts, sinks)
    placed = placed_names(placed_def) if placed_def else None
    causes = buffer_causes(insts, classes, driver, sinks, placed)
    return dict(source=source, insts=insts, classes=classes, unit_of=unit_of, causes=causes)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    out = [rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        out.append('  '.join(str(c).ljust(w) for c, w in zip(row, widths)))
    out.append(rule)
    return out


def totals(result, key):
    count, area = collections.Counter(), collections.Counter()
    for name, inst in result['insts'].items():
        cls = result['classes'][name]
        group = key(name, cls)
        if group is None:
            continue
        count[group] += 1
        area[group] += inst['area']
    return count, area


def cell_area(result):
    return sum(inst['area'] for name, inst in result['insts'].items()
               if result['classes'][name] not in NOT_CELLS)


def report(layout, synth, title):
    lines = ['.. Generated by make area-breakdown (scripts/area_dump.tcl, scripts/area_breakdown.py); do not edit.', '',
             title, '-' * len(title), '']
    layout_cells, synth_cells = cell_area(layout), cell_area(synth)
    lines.append(f'Layout: {layout["source"]}. Synthesis: {synth["source"]}. Standard-cell area counts every '
                 f'class but taps, fillers and macros: {layout_cells:.1f} um2 in the layout, {synth_cells:.1f} um2 '
                 f'at synthesis.')
    lines.append('')

    # By class.
    lc, la = totals(layout, lambda n, c: c)
    sc, sa = totals(synth, lambda n, c: c)
    rows = []
    for cls in CLASS_ORDER:
        if not (lc[cls] or sc[cls]) or cls == 'fillers':
            continue
        share = '' if cls in NOT_CELLS else f'{100 * la[cls] / layout_cells:.2f}'
        rows.append([cls, sc[cls], f'{sa[cls]:.1f}', lc[cls], f'{la[cls]:.1f}', share,
                     f'{la[cls] - sa[cls]:+.1f}'])
    rows.append(['standard cells', sum(sc[c] for c in CLASS_ORDER if c not in NOT_CELLS), f'{synth_cells:.1f}',
                 sum(lc[c] for c in CLASS_ORDER if c not in NOT_CELLS), f'{layout_cells:.1f}', '100.00',
                 f'{layout_cells - synth_cells:+.1f}'])
    lines.append('By class (area in um2; share of the layout\'s standard-cell area in percent; the last column is '
                 'the growth from synthesis to layout). Synthesis writes plain flops, which the flow swaps for '
                 'scan flops after the floorplan.')
    lines.append('')
    lines += table(['class', 'synth cells', 'synth area', 'layout cells', 'layout area', 'share %', 'growth'], rows)
    lines.append('')

    # Threshold voltage by class.
    rows = []
    for cls in CLASS_ORDER:
        if cls in NOT_CELLS or not lc[cls]:
            continue
        vts = collections.Counter()
        for name, inst in layout['insts'].items():
            if layout['classes'][name] == cls:
                vts[vt_of(inst['master'])] += 1
        rows.append([cls, lc[cls]] + [f'{100 * vts[vt] / lc[cls]:.1f}' for vt in ('L', 'SL', 'R')])
    lines.append('Threshold voltage of the layout\'s cells by class (percent of the class\'s cells).')
    lines.append('')
    lines += table(['class', 'cells', 'LVT %', 'SLVT %', 'RVT %'], rows)
    lines.append('')

    # By unit.
    def unit_key(result):
        return lambda n, c: None if c in NOT_CELLS else result['unit_of'][n]

    uc, ua = totals(layout, unit_key(layout))
    usc, usa = totals(synth, unit_key(synth))
    fc, fa = totals(layout, lambda n, c: layout['unit_of'][n] if c in ('scan flops', 'plain flops') else None)
    bc, ba = totals(layout, lambda n, c: layout['unit_of'][n] if c in (
        'clock-tree buffers', 'hold buffers', 'repair buffers') else None)
    rows = []
    for unit in sorted(set(uc) | set(usc), key=lambda u: (-round(ua[u], 3), u)):
        rows.append([unit, usc[unit], f'{usa[unit]:.1f}', uc[unit], f'{ua[unit]:.1f}', fc[unit], f'{fa[unit]:.1f}',
                     bc[unit], f'{ba[unit]:.1f}'])
    lines.append('By unit. A cell that synthesis does not name by its unit joins the unit of the first named cell '
                 'that it drives, through any number of unnamed cells (the floorplan\'s rule); a cell that reaches '
                 'none is counted as top.')
    lines.append('')
    lines += table(['unit', 'synth cells', 'synth area', 'layout cells', 'layout area', 'flops', 'flop area',
                    'buffers', 'buffer area'], rows)
    lines.append('')

    # Logic by drive strength.
    drive = collections.defaultdict(lambda: [0, 0.0])
    for result, tag in ((synth, 'synth'), (layout, 'layout')):
        for name, inst in result['insts'].items():
            cls = result['classes'][name]
            if cls.startswith('logic, '):
                match = MASTER.match(inst['master'])
                key = (tag, match.group('drive') or '-')
                drive[key][0] += 1
                drive[key][1] += inst['area']
    strengths = sorted({key[1] for key in drive}, key=lambda d: (d == '-', float(re.sub(r'[^\d.]', '', d.replace('p', '0.' if d.startswith('p') else '.')) or 0)))
    rows = [[d, drive[('synth', d)][0], f'{drive[("synth", d)][1]:.1f}', drive[('layout', d)][0],
             f'{drive[("layout", d)][1]:.1f}'] for d in strengths]
    lines.append('Logic from synthesis by drive strength (p33 is xp33, 1p5 is x1p5; - is a cell with no drive in its name).')
    lines.append('')
    lines += table(['drive', 'synth cells', 'synth area', 'layout cells', 'layout area'], rows)
    lines.append('')

    # Repair buffers by cause.
    causes = layout['causes']
    groups = collections.defaultdict(lambda: [0, 0.0, set()])
    for name, (step, reason, loads, span) in causes.items():
        groups[(step, reason)][0] += 1
        groups[(step, reason)][1] += layout['insts'][name]['area']
    rows = [[step, reason, count, f'{area:.1f}'] for (step, reason), (count, area, _) in
            sorted(groups.items(), key=lambda item: (item[0][0], REASONS.index(item[0][1])))]
    lines.append(f'Repair buffers by the step that put them in and by what their root net needs: fanout is a root net '
                 f'of {FANOUT_LOADS} loads or more, wire length one of fewer loads spanning {LONG_SPAN:.0f} um or more, '
                 f'setup the rest (scripts/area_breakdown.py says how each is found).')
    lines.append('')
    lines += table(['step', 'cause', 'buffers', 'area'], rows)
    lines.append('')

    # Units at both ends of the repair buffers of each cause.
    ends = collections.Counter()
    for name, (step, reason, loads, span) in causes.items():
        if reason in ('fanout', 'wire length', 'setup'):
            ends[(reason, layout['unit_of'][name])] += 1
    rows = [[reason, unit, count] for (reason, unit), count in sorted(ends.items(), key=lambda i: (REASONS.index(i[0][0]), -i[1]))]
    lines.append('Rebuffers by cause and by the unit of the loads that they serve.')
    lines.append('')
    lines += table(['cause', 'unit', 'buffers'], rows)
    lines.append('')
    # Hold buffers by the ends that they pad and where their paths start.
    holds = collections.Counter()
    insts, classes = layout['insts'], layout['classes']
    driver, sinks = build(insts)
    pads = {name for name, cls in classes.items() if cls in ('hold buffers', 'repair buffers')}
    for name, cls in classes.items():
        if cls != 'hold buffers':
            continue
        ends, stack, seen = set(), [net for _, net in insts[name]['outputs']], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in sinks.get(net, []):
                if sink in pads:
                    stack.extend(n for _, n in insts[sink]['outputs'])
                elif classes[sink] in ('scan flops', 'plain flops'):
                    ends.add('scan input' if pin == 'SI' else 'register data')
                elif classes[sink] == 'macros':
                    ends.add('macro pin')
                else:
                    ends.add('logic')
        net = insts[name]['inputs'][0][1] if insts[name]['inputs'] else None
        while net in driver and driver[net] in pads:
            net = insts[driver[net]]['inputs'][0][1]
        start = 'port' if net not in driver else 'cell'
        holds[(start, ' and '.join(sorted(ends)) or 'none')] += 1
    rows = [[start, end, count] for (start, end), count in sorted(holds.items(), key=lambda i: -i[1])]
    lines.append('Hold buffers by where the padded net starts (a port, or a cell) and by the ends that they pad.')
    lines.append('')
    lines += table(['start', 'ends', 'buffers'], rows)
    lines.append('')
    return lines, layout_cells, synth_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('layout', help='instance list of the layout (scripts/area_dump.tcl)')
    parser.add_argument('synth', help='instance list of the synthesized netlist (scripts/area_dump.tcl)')
    parser.add_argument('--placed', required=True, help='DEF of the placement, whose rebuffers timing-driven placement put in')
    parser.add_argument('--title', default='Area breakdown')
    parser.add_argument('--out', required=True)
    parser.add_argument('--roots', help='TSV of the repair buffers with step, cause, loads and span')
    args = parser.parse_args()
    try:
        layout = analyse(args.layout, args.placed)
        synth = analyse(args.synth)
        if synth['causes'] or any(c in ('hold buffers', 'clock-tree buffers') for c in synth['classes'].values()):
            raise Fail(f'{args.synth} has cells that only the layout puts in, so it is no synthesized netlist')
        lines, layout_cells, synth_cells = report(layout, synth, args.title)
    except Fail as error:
        print(f'AREA FAIL {error}')
        return 1
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    if args.roots:
        with open(args.roots, 'w') as out:
            out.write('buffer\tstep\tcause\tloads\tspan_um\tunit\n')
            for name, (step, reason, loads, span) in sorted(layout['causes'].items()):
                out.write(f'{name}\t{step}\t{reason}\t{loads}\t{span:.1f}\t{layout["unit_of"][name]}\n')
    print(f'AREA PASS layout {layout_cells:.1f} um2, synthesis {synth_cells:.1f} um2; table in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
