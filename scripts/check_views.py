#!/usr/bin/env python3
"""Reads the block's timing models back and holds their clock-to-output arcs to the corner order."""

import argparse
import bisect
import re
import shutil
import subprocess
import sys
import tempfile

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            if not stack:
                raise ValueError('unbalanced braces')
            continue
        if token == ';':
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            value = tokens[position + 2]
            stack[-1].attributes[token] = value.strip('"')
            position += 3
        elif following == '(':
            end = tokens.index(')', position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = end + 1
        else:
            raise ValueError(f'unexpected token {token!r}')
    if len(stack) != 1:
        raise ValueError('unterminated group')
    return root


def numbers(entry):
    return [float(value) for value in ','.join(entry).replace(' ', '').split(',') if value]


def read_table(table, templates):
    """Axes of a table by variable name, and its values as rows along the first axis."""
    template = templates.get(table.names[0]) if table.names else None
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f'variable_{number}') if template else None
        index = table.attributes.get(f'index_{number}') or (template.attributes.get(f'index_{number}')
                                                            if template else None)
        if variable and index:
            axes.append((variable, numbers(index[0])))
    values = table.attributes.get('values')
    if not axes or not values:
        raise ValueError(f'table {table.kind} has no index or values')
    rows = [numbers([row]) for row in values[0]]
    if len(axes) == 1:
        rows = [value for row in rows for value in row]
        if len(rows) != len(axes[0][1]):
            raise ValueError(f'table {table.kind} has {len(rows)} values for {len(axes[0][1])} points')
    elif len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
        raise ValueError(f'table {table.kind} does not match its index')
    return tuple(axes), rows


def interpolate(points, values, point):
    if len(points) == 1:
        return values[0]
    place = min(max(bisect.bisect_left(points, point), 1), len(points) - 1)
    low, high = points[place - 1], points[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def evaluate(table, point):
    axes, rows = table
    if len(axes) == 1:
        return interpolate(axes[0][1], rows, point[0])
    column = [interpolate(axes[1][1], row, point[1]) for row in rows]
    return interpolate(axes[0][1], column, point[0])


def grid(table):
    axes, rows = table
    if len(axes) == 1:
        return [((point,), value) for point, value in zip(axes[0][1], rows)]
    return [((first, second), value) for first, row in zip(axes[0][1], rows)
            for second, value in zip(axes[1][1], row)]


def clock_to_output_arcs(path):
    with open(path) as handle:
        library = parse_liberty(handle.read()).find('library')
    if len(library) != 1:
        raise ValueError(f'{path}: expected one library group')
    library = library[0]
    templates = {group.names[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path}: expected one cell, found {len(cells)}')
    pins = [(pin, pin.attributes.get('direction')) for pin in cells[0].find('pin')]
    for bus in cells[0].find('bus'):
        pins += [(pin, pin.attributes.get('direction', bus.attributes.get('direction'))) for pin in bus.find('pin')]
    arcs = {}
    for pin, direction in pins:
        if direction != 'output':
            continue
        for timing in pin.find('timing'):
            edge = timing.attributes.get('timing_type')
            if edge not in ('rising_edge', 'falling_edge'):
                continue
            # The model writes the early arc with an sdf_cond and the late one without.
            side = 'early' if 'sdf_cond' in timing.attributes else 'late'
            for table in timing.find('cell_rise') + timing.find('cell_fall'):
                key = (pin.names[0], timing.attributes.get('related_pin'), edge, side, table.kind)
                arcs[key] = read_table(table, templates)
    return arcs


def read_back(path, sta):
    script = f'read_liberty {{{path}}}\nputs "ports [llength [get_lib_pins */*/*]]"\n'
    with tempfile.NamedTemporaryFile('w', suffix='.tcl') as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run([sta, '-no_init', '-no_splash', '-exit', handle.name],
                                capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    found = re.search(r'^ports (\d+)$', output, re.M)
    if result.returncode != 0 or 'Error' in output or not found or found.group(1) == '0':
        raise ValueError(f'{path} does not read back cleanly:\n{output.strip()}')
    return int(found.group(1))


def compare(slow, other, name, margin):
    """Each delay of the other corner must lie below SS by the margin, as a share of the SS delay."""
    failures = []
    ratios = []
    for key, slow_table in sorted(slow.items()):
        if key not in other:
            failures.append(f'{name} lacks the arc {key}')
            continue
        table = other[key]
        variables = [variable for variable, _ in table[0]]
        if variables != [variable for variable, _ in slow_table[0]]:
            failures.append(f'{name} {key} is tabled over {variables}, SS over another set')
            continue
        for point, slow_delay in grid(slow_table):
            if slow_delay <= 0 or not all(index[0] <= value <= index[-1]
                                          for (_, index), value in zip(table[0], point)):
                continue
            delay = evaluate(table, point)
            ratios.append((delay / slow_delay, key, point, slow_delay, delay))
            if delay >= slow_delay * (1 - margin):
                failures.append(f'{name} {key[0]} {key[3]} {key[4]} at {point}: {delay:.2f} against '
                                f'{slow_delay:.2f} at SS')
    if not ratios:
        failures.append(f'{name} shares no table point with SS on any arc')
    return failures, ratios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--typical', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--sta', default='sta')
    # Right models sat 9% and more below SS, while a fast model written with the slow corner loaded beside
    # it came within 1 to 3% of SS on most arcs, and above it on some.
    parser.add_argument('--margin', type=float, default=0.05)
    arguments = parser.parse_args()

    sta = shutil.which(arguments.sta)
    if not sta:
        sys.exit(f'views: {arguments.sta} not found, so the models cannot be read back')
    corners = {'SS': arguments.slow, 'TT': arguments.typical, 'FF': arguments.fast}
    arcs = {}
    for name, path in corners.items():
        try:
            ports = read_back(path, sta)
            arcs[name] = clock_to_output_arcs(path)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            sys.exit(f'views: {error}')
        print(f'views: {name} {path} reads back, {ports} ports, {len(arcs[name])} clock-to-output tables')
    if not arcs['SS']:
        sys.exit('views: the SS model has no clock-to-output arc')

    failed = []
    for name in ('TT', 'FF'):
        failures, ratios = compare(arcs['SS'], arcs[name], name, arguments.margin)
        failed += failures
        if ratios:
            ratio, key, point, slow_delay, delay = max(ratios, key=lambda item: item[0])
            median = sorted(item[0] for item in ratios)[len(ratios) // 2]
            print(f'views: {name} against SS on {len(ratios)} table points: median {median:.3f}, '
                  f'highest {ratio:.3f} at {key[0]} {key[3]} {key[4]} {point} ({delay:.2f} against {slow_delay:.2f})')
    for failure in failed[:10]:
        print(f'views: FAIL {failure}')
    if failed:
        print(f'views: 0 passed, 1 failed: {len(failed)} table points not {arguments.margin:.0%} below SS')
        sys.exit(1)
    print('views: 1 passed, 0 failed')


if __name__ == '__main__':
    main()
