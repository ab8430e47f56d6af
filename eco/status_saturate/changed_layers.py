#!/usr/bin/env python3
"""Counts the nets whose wiring differs between two DEFs, by layer."""

import argparse
import json
import re
import sys

VIA = re.compile(r'^VIA(\d)(\d)')


def wiring(path):
    """Each net's wiring statements by layer; a via counts on its cut layer."""
    nets = {}
    current = None
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith('NETS '):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith('END NETS'):
                break
            match = re.match(r'^    - (\S+)', line)
            if match:
                current = nets.setdefault(match.group(1), {})
                continue
            words = line.split()
            if current is None or len(words) < 2 or words[0] not in ('+', 'NEW'):
                continue
            if words[0] == '+':
                if words[1] != 'ROUTED':
                    continue
                words = words[1:]
            layer = words[1]
            via = [word for word in words[2:] if VIA.match(word)]
            if via:
                lower, _ = VIA.match(via[0]).groups()
                layer = f'V{lower}'
            current.setdefault(layer, []).append(' '.join(words[1:]))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--report', help="the sign-off's report.json, for the frozen layers")
    arguments = parser.parse_args()

    before = wiring(arguments.before)
    after = wiring(arguments.after)
    if not before or not after:
        raise SystemExit('changed layers: a DEF without routed nets')
    changed = {}
    for net in set(before) | set(after):
        old = before.get(net, {})
        new = after.get(net, {})
        for layer in set(old) | set(new):
            if sorted(old.get(layer, [])) != sorted(new.get(layer, [])):
                changed.setdefault(layer, set()).add(net)

    def order(layer):
        return int(layer[1:]) * 2 + (0 if layer[0] == 'M' else 1)

    parts = [f'{layer} ({len(nets)} nets)' for layer, nets in sorted(changed.items(), key=lambda item: order(item[0]))]
    line = 'mask layers changed against release 1.1: ' + (', '.join(parts) if parts else 'none')
    if arguments.report:
        with open(arguments.report) as channel:
            frozen = json.load(channel)['checks'].get('frozen')
        if frozen is None or frozen['status'] != 'pass':
            raise SystemExit('changed layers: the report has no passing frozen check')
        held = [item['name'].split('/', 1)[1] for item in frozen['items'] if item['name'].startswith('layer/')]
        line += '; unchanged by the frozen check: ' + ' '.join(held)
        if set(held) & set(changed):
            raise SystemExit(f'changed layers: {sorted(set(held) & set(changed))} changed, though frozen')
    print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
