#!/usr/bin/env python3
"""Give each signal pin of a partition's abstract the metal of its own net that the abstract lists as an
obstruction.

The abstract writer lists every shape of the partition as an obstruction, the pins' own shapes and the
wires that run on from them included. At the top, a wire that ends on a pin then has that same-net metal
in its end-of-line keep-out, and the router and the routing check count a violation at every pin. Metal
on a pin's layer that overlaps or abuts the pin is the pin's net, so such obstructions move into the pin.
Only shapes within the edge band that the abstract keeps in detail are moved; the closed interior stays.

The abstract has no cut shapes. Given a file of the partition's cuts within the edge band (one per line:
layer and rectangle in um), they are added as obstructions, so that a top via keeps its spacing to them.

usage: lef_pins.py LEF EDGE_UM [CUTS]       rewrites LEF in place
"""
import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$')


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    path, edge = sys.argv[1], float(sys.argv[2])
    cuts = []
    if len(sys.argv) == 4:
        for number, line in enumerate(open(sys.argv[3]), 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f'{sys.argv[3]}:{number}: unparsed cut: {line.strip()}')
            cuts.append((words[0], tuple(float(v) for v in words[1:])))
    lines = open(path).read().split('\n')

    size = next((re.match(r'\s*SIZE\s+(\S+)\s+BY\s+(\S+)', l) for l in lines if re.match(r'\s*SIZE\s', l)), None)
    if size is None:
        sys.exit(f'{path}: no SIZE line')
    width, height = float(size.group(1)), float(size.group(2))

    # signal pins: name -> {layer: [rect]} and the line after which each layer's rectangles stand
    pins, pin_layer_line, obs = {}, {}, []
    pin = use = layer = None
    in_obs = False
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == 'PIN':
            pin, use, layer = words[1], 'SIGNAL', None
            pins[pin] = {}
        elif words[0] == 'USE' and pin is not None:
            use = words[1]
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            if use != 'SIGNAL':
                del pins[pin]
            pin = None
        elif words[0] == 'OBS':
            in_obs, layer = True, None
        elif words[0] == 'END' and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == 'LAYER':
            layer = words[1]
            if pin is not None:
                pins[pin].setdefault(layer, [])
                pin_layer_line[(pin, layer)] = index
        elif words[0] == 'RECT':
            match = RECT.match(line)
            if match is None:
                sys.exit(f'{path}:{index + 1}: unparsed rectangle: {line.strip()}')
            rect = tuple(float(v) for v in match.groups()[1:])
            if pin is not None:
                pins[pin][layer].append(rect)
            elif in_obs:
                obs.append((index, layer, rect))
    if not pins or not obs:
        sys.exit(f'{path}: {len(pins)} signal pins and {len(obs)} obstruction shapes read')

    def in_band(rect):
        return rect[2] <= edge or rect[0] >= width - edge or rect[3] <= edge or rect[1] >= height - edge

    by_layer = {}
    for name, layers in pins.items():
        for layer, rects in layers.items():
            for rect in rects:
                by_layer.setdefault(layer, []).append((rect, name))

    moves = {}  # obstruction line -> pin
    for index, layer, rect in obs:
        if layer not in by_layer or not in_band(rect):
            continue
        owners = {name for pin_rect, name in by_layer[layer] if touches(rect, pin_rect)}
        if len(owners) > 1:
            sys.exit(f'{path}:{index + 1}: {layer} obstruction {rect} touches pins {sorted(owners)}')
        if owners:
            moves[index] = (owners.pop(), layer, lines[index])

    inserts = {}
    for index, (name, layer, line) in moves.items():
        inserts.setdefault(pin_layer_line[(name, layer)], []).append(line)
    obs_end = None
    in_obs = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['OBS']:
            in_obs = True
        elif in_obs and words == ['END']:
            obs_end, in_obs = index, False
    if cuts and obs_end is None:
        sys.exit(f'{path}: no end of the obstructions to add {len(cuts)} cuts to')

    out = []
    for index, line in enumerate(lines):
        if index in moves:
            continue
        if index == obs_end:
            for layer in sorted({layer for layer, rect in cuts}):
                out.append(f'    LAYER {layer} ;')
                for cut_layer, rect in cuts:
                    if cut_layer == layer:
                        out.append('      RECT ' + ' '.join(f'{v:.4f}' for v in rect) + ' ;')
        out.append(line)
        for moved in inserts.get(index, []):
            out.append('        RECT ' + ' '.join(moved.split()[1:]))
    open(path, 'w').write('\n'.join(out))
    print(f'{path}: {len(moves)} obstruction shapes moved into {len({m[0] for m in moves.values()})} of '
          f'{len(pins)} signal pins, {len(cuts)} cut obstructions added')


if __name__ == '__main__':
    main()
