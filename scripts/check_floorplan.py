#!/usr/bin/env python3
"""Holds a placed level (DEF) to its floorplan and scan settings."""

import argparse
import math
import re
import sys


def read_settings(path):
    """The plain 'set name value' lines of a settings file, braces spanning lines."""
    settings, pending = {}, ''
    for line in open(path):
        if line.lstrip().startswith('#') and not pending:
            continue
        pending += line
        if pending.count('{') > pending.count('}'):
            continue
        match = re.match(r'\s*set\s+(\w+)\s+(.*?)\s*$', pending, re.S)
        pending = ''
        if match:
            value = match.group(2)
            if value.startswith('{') and value.endswith('}'):
                value = value[1:-1]
            settings[match.group(1)] = ' '.join(value.split())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {'components': {}, 'pins': {}, 'nets': {}, 'special_layers': set(), 'routed_layers': set()}
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    design['units'] = units
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = die
    rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)
    if not rows:
        raise ValueError('no rows in the DEF')
    design['core'] = (min(float(r[0]) for r in rows) / units, min(float(r[1]) for r in rows) / units,
                      max(float(r[0]) + float(r[2]) * float(r[3]) for r in rows) / units,
                      max(float(r[1]) for r in rows) / units)

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for record in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design['components'][name] = (master, float(x) / units, float(y) / units, orient, status)
        elif record.strip().startswith('-'):
            name = record.split()[1]
            design['components'][name] = (record.split()[2], None, None, None, 'UNPLACED')

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for record in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET', record)
        if not match or '+ SPECIAL' in record:
            continue
        layer = re.search(r'\+ LAYER (\S+)', record)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', record)
        design['pins'][match.group(1)] = (layer.group(1) if layer else None,
                                          float(place.group(1)) / units if place else None,
                                          float(place.group(2)) / units if place else None)

    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if section:
        # Stripes and rails only: a via stack names the layers that it passes
        design['special_layers'] = set(re.findall(r'(?:ROUTED|NEW) (\w+) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN|RING)',
                                                  section.group(1)))

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for record in section.split(';\n'):
        match = re.match(r'\s*-\s+(\S+)', record)
        if not match:
            continue
        head = record.split('+')[0]
        design['nets'][match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        design['routed_layers'] |= set(re.findall(r'(?:ROUTED|NEW) (\w+)', record))
    return design


def layer_range(spec, order):
    first, last = spec.split('-')
    return order[order.index(first):order.index(last) + 1]


# OpenROAD's orientations as DEF writes them
DEF_ORIENTATIONS = {'R0': 'N', 'R90': 'W', 'R180': 'S', 'R270': 'E',
                    'MY': 'FN', 'MX': 'FS', 'MXR90': 'FW', 'MYR90': 'FE'}

# Height of the kit's CoreSite
ROW_HEIGHT = 3.78

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def pin_edge(x, y, die, slack=1.0):
    x0, y0, x1, y1 = die
    if abs(x - x0) < slack:
        return 'west'
    if abs(x - x1) < slack:
        return 'east'
    if abs(y - y0) < slack:
        return 'south'
    if abs(y - y1) < slack:
        return 'north'
    return 'inside'


def check_utilization(design, settings, sizes, faults, notes):
    if 'target_utilization' not in settings:
        notes.append('utilization: the level has a fixed outline, not judged')
        return
    x0, y0, x1, y1 = design['core']
    core = (x1 - x0) * (y1 + ROW_HEIGHT - y0)
    area = 0.0
    for name, (master, *_rest) in design['components'].items():
        if master not in sizes:
            faults.append(f'utilization: no LEF size for {master}')
            return
        width, height = sizes[master]
        area += width * height
    target = float(settings['target_utilization'])
    growth = float(settings['growth_after_placement'])
    tolerance = float(settings['utilization_tolerance'])
    expected = target / growth
    measured = area / core
    notes.append(f'utilization: {measured:.3f} placed, {expected:.3f} expected ({target:.2f} once the tree and '
                 f'repair add {growth - 1:.1%})')
    if abs(measured - expected) > tolerance:
        faults.append(f'utilization: {measured:.3f} is more than {tolerance} from {expected:.3f}')


def check_cells_in_core(design, sizes, faults):
    x0, y0, x1, y1 = design['core']
    outside = []
    for name, (master, x, y, orient, status) in design['components'].items():
        if x is None:
            outside.append(f'{name} (unplaced)')
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        if x < x0 - 1e-3 or y < y0 - 1e-3 or x + width > x1 + 1e-3 or y + height > y1 + ROW_HEIGHT + 1e-3:
            outside.append(name)
    if outside:
        faults.append(f'keep-out: {len(outside)} cells outside the core rows, such as {outside[:3]}')


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient, status) in design['components'].items():
        if master.startswith('sg13g2_') or x is None:
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_macro_keepouts(design, settings, sizes, faults, notes):
    if 'macro_halo' not in settings:
        return
    halo = float(settings['macro_halo'])
    boxes = macro_boxes(design, sizes)
    inside = []
    for name, (master, x, y, orient, status) in design['components'].items():
        if not master.startswith('sg13g2_') or x is None:
            continue
        width, height = sizes[master]
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo - 1e-3 and x + width > x0 - halo + 1e-3 and y < y1 + halo - 1e-3 and y + height > y0 - halo + 1e-3:
                inside.append(f'{name} at {macro}')
                break
    if inside:
        faults.append(f'keep-out: {len(inside)} cells within {halo} um of a macro, such as {inside[:3]}')
    limit = float(settings['empty_channel_limit'])
    lanes = [n for n in boxes if design['components'][n][0] == settings['lane_master']]
    banks = [n for n in boxes if design['components'][n][0] == settings['bank_master']]
    for lane in lanes:
        lx0, ly0, lx1, ly1 = boxes[lane]
        gaps = [max(bx0 - lx1, lx0 - bx1) for bx0, by0, bx1, by1 in (boxes[b] for b in banks)
                if by0 < ly1 and by1 > ly0]
        if not gaps:
            faults.append(f'keep-out: no bank column beside {lane}')
            continue
        gap = min(gaps)
        notes.append(f'keep-out: {lane} is {gap:.1f} um from its bank column')
        if gap > limit:
            faults.append(f'keep-out: the channel beside {lane} is {gap:.1f} um, over {limit} um')


def check_pins(design, settings, faults, notes):
    edges = settings['pin_edges'].split()
    allowed_layers = layer_range(settings['signal_layers'], LAYERS)
    counts = {}
    for name, (layer, x, y) in design['pins'].items():
        if x is None:
            faults.append(f'pins: {name} is not placed')
            continue
        edge = pin_edge(x, y, design['die'])
        counts[edge] = counts.get(edge, 0) + 1
        if edge not in edges:
            faults.append(f'pins: {name} lies on the {edge} edge, outside {edges}')
        if layer not in allowed_layers:
            faults.append(f'pins: {name} is on {layer}, outside {allowed_layers}')
    notes.append('pins: ' + ', '.join(f'{count} on the {edge} edge' for edge, count in sorted(counts.items())))
    if 'corner_reach' in settings:
        x0, y0, x1, y1 = design['die']
        reach = float(settings['corner_reach'])
        free = settings['corner_free_ports'].split()
        far = [name for name, (layer, x, y) in design['pins'].items()
               if x is not None and not any(re.fullmatch(p.replace('*', '.*'), name) for p in free)
               and abs(x1 - x) + abs(y - y0) > reach]
        if far:
            faults.append(f'pins: {len(far)} hub pins more than {reach} um from the inner corner, such as {far[:3]}')


def check_layers(design, settings, faults, notes):
    allowed = layer_range(settings['signal_layers'], LAYERS)
    stray = design['routed_layers'] - set(allowed)
    if stray:
        faults.append(f'layers: signal wires on {sorted(stray)}, outside {allowed}')
    grid = set(settings['grid_layers'].split())
    if not design['special_layers']:
        faults.append('layers: no power grid in the DEF')
    elif design['special_layers'] - grid:
        faults.append(f'layers: power grid on {sorted(design["special_layers"] - grid)}, outside {sorted(grid)}')
    notes.append(f'layers: signals {allowed[0]}-{allowed[-1]}, grid {sorted(design["special_layers"])}')


def check_macros(design, settings, faults, notes):
    wanted = settings.get('macro_orientations')
    if not wanted:
        macros = [n for n, c in design['components'].items() if not c[0].startswith('sg13g2_')]
        if macros:
            faults.append(f'macros: {len(macros)} macros but no orientations in the settings')
        else:
            notes.append('macros: none in this level')
        return
    words = wanted.split()
    for pattern, orient in zip(words[0::2], words[1::2]):
        matched = [n for n in design['components'] if re.fullmatch(pattern.replace('*', '.*'), n)]
        if not matched:
            faults.append(f'macros: nothing matches {pattern}')
        for name in matched:
            master, x, y, actual, status = design['components'][name]
            if actual != DEF_ORIENTATIONS.get(orient, orient):
                faults.append(f'macros: {name} is {actual}, not {orient}')
            if status not in ('FIXED', 'FIRM'):
                faults.append(f'macros: {name} is {status}, not fixed')


def check_chains(design, settings, faults, notes):
    chains = int(settings['scan_chains'])
    masters = {name: c[0] for name, c in design['components'].items()}
    loads, drivers, port_net = {}, {}, {}
    for net, terms in design['nets'].items():
        for inst, pin in terms:
            if inst == 'PIN':
                port_net[pin] = net
            elif pin in ('X', 'Y', 'Q') or pin.startswith('scan_out['):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def next_hops(net, end):
        """Chain inputs reached from a net through buffers, and whether the end is reached."""
        found, reached, queue, seen = [], False, [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            reached |= current == end
            for inst, pin in loads.get(current, []):
                if pin == 'SCD' or pin.startswith('scan_in['):
                    found.append((inst, pin))
                elif pin == 'A' and masters.get(inst, '').startswith('sg13g2_buf_'):
                    if (inst, 'X') in drivers:
                        queue.append(drivers[(inst, 'X')])
        return found, reached

    plain = [n for n, m in masters.items() if re.match(r'sg13g2_dfrbp', m)]
    if plain:
        faults.append(f'chains: {len(plain)} flip-flops without scan, such as {plain[:3]}')
    seen = set()
    for chain in range(chains):
        start = port_net.get(f'{settings["scan_in_port"]}[{chain}]')
        end = port_net.get(f'{settings["scan_out_port"]}[{chain}]')
        if start is None or end is None:
            faults.append(f'chains: chain {chain} has no ports')
            continue
        net, cells, blocks = start, 0, []
        while True:
            found, reached = next_hops(net, end)
            if not found and reached:
                notes.append(f'chains: chain {chain} has {cells} cells' + (f' and passes {", ".join(blocks)}' if blocks else ''))
                break
            if len(found) != 1:
                faults.append(f'chains: chain {chain} breaks after {cells} cells ({len(found)} chain inputs follow)')
                break
            inst, pin = found[0]
            if (inst, pin) in seen:
                faults.append(f'chains: chain {chain} loops at {inst}')
                break
            seen.add((inst, pin))
            if pin == 'SCD':
                cells += 1
                net = drivers.get((inst, 'Q'))
            else:
                blocks.append(inst)
                net = drivers.get((inst, pin.replace('scan_in', 'scan_out')))
            if net is None:
                faults.append(f'chains: chain {chain} ends at {inst}, whose output is open')
                break
    # Spare flip-flops stay off the chains until an ECO takes them
    spares = [n for n, m in masters.items() if m.startswith('sg13g2_sdf') and n.startswith('spare_')]
    if spares:
        notes.append(f'chains: {len(spares)} spare flip-flops kept off the chains')
    unstitched = [n for n, m in masters.items()
                  if m.startswith('sg13g2_sdf') and (n, 'SCD') not in seen and not n.startswith('spare_')]
    if unstitched:
        faults.append(f'chains: {len(unstitched)} scan flip-flops on no chain, such as {unstitched[:3]}')


def check_aspect(design, settings, faults, notes):
    if 'aspect_limits' not in settings:
        notes.append('aspect: the level has no aspect limits')
        return
    least, most = (float(v) for v in settings['aspect_limits'].split())
    x0, y0, x1, y1 = design['die']
    aspect = (x1 - x0) / (y1 - y0)
    notes.append(f'aspect: die {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.4f}')
    if not least <= aspect <= most:
        faults.append(f'aspect: {aspect:.4f} outside {least} to {most}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', action='append', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    faults, notes = [], []
    check_utilization(design, settings, sizes, faults, notes)
    check_aspect(design, settings, faults, notes)
    check_cells_in_core(design, sizes, faults)
    check_macro_keepouts(design, settings, sizes, faults, notes)
    check_pins(design, settings, faults, notes)
    check_layers(design, settings, faults, notes)
    check_macros(design, settings, faults, notes)
    check_chains(design, settings, faults, notes)
    for note in notes:
        print(note)
    for fault in faults:
        print('FAULT', fault)
    print(f'check_floorplan: {len(faults)} faults in {args.def_file}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
