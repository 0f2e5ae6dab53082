#!/usr/bin/env python3
"""Holds the hand-off views to the corner order, the port budgets and sign-off's timing of the same layout."""

import argparse
import bisect
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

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


def model_pins(path):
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
    return pins, templates


def port_arcs(path):
    """Clock-to-output tables of the outputs and setup and hold tables of the inputs, by port."""
    pins, templates = model_pins(path)
    arcs = {}
    for pin, direction in pins:
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type')
            if direction == 'output' and kind in ('rising_edge', 'falling_edge'):
                # The model writes the early arc with an sdf_cond and the late one without.
                side = 'early' if 'sdf_cond' in timing.attributes else 'late'
                tables = timing.find('cell_rise') + timing.find('cell_fall')
            elif direction == 'input' and kind in ('setup_rising', 'hold_rising'):
                side = kind.split('_')[0]
                tables = timing.find('rise_constraint') + timing.find('fall_constraint')
            else:
                continue
            for table in tables:
                key = (pin.names[0], timing.attributes.get('related_pin'), kind, side, table.kind)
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


CORNERS = ('SS', 'TT', 'FF')
QUERY = re.compile(r'\[get_ports \{([^}]*)\}\]|\[all_outputs\]|\[all_inputs\]')


def read_view_sdc(path, ports):
    """Periods, uncertainties, output load and port delays of a hand-off SDC, which has no variables."""
    clocks, uncertainty, load, delays, driver, propagated = {}, {}, None, {}, None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] in ('source', 'read_sdc') or '$' in line.split('[get_pins')[0] or '/opt/' in line:
                raise ValueError(f'{path} does not stand alone: {line.strip()}')
            if words[0] == 'create_clock':
                clocks[words[words.index('-name') + 1]] = float(words[words.index('-period') + 1])
            elif words[0] == 'set_clock_uncertainty' and '-from' not in words:
                for side in ('setup', 'hold'):
                    if f'-{side}' in words:
                        uncertainty[side] = float(words[words.index(f'-{side}') + 1])
            elif words[0] == 'set_load':
                load = float(words[1])
            elif words[0] == 'set_propagated_clock':
                propagated = True
            elif words[0] == 'set_driving_cell':
                driver = words[words.index('-lib_cell') + 1]
            elif words[0] in ('set_input_delay', 'set_output_delay'):
                direction = words[0].split('_')[1]
                side = 'max' if '-max' in words else 'min'
                clock = words[words.index('-clock') + 1]
                value = float(words[words.index(f'-{side}') + 1])
                found = QUERY.findall(line)
                if len(found) != 1 or not found[0]:
                    raise ValueError(f'{path}: cannot read the ports of: {line.strip()}')
                for pattern in found[0].split():
                    expression = re.compile(re.escape(pattern).replace(r'\*', '.*') + '$')
                    matched = [port for port in ports if expression.match(port)]
                    if not matched:
                        raise ValueError(f'{path}: {pattern} matches no port of the model')
                    for port in matched:
                        delays[(port, direction, side)] = (clock, value)
    if not clocks or set(uncertainty) != {'setup', 'hold'} or load is None or not delays or not propagated:
        raise ValueError(f'{path} lacks clocks, uncertainties, the output load, port delays or propagated clocks')
    return clocks, uncertainty, load, delays, driver


def driver_delays(log, cell, pins):
    """Delay of the SDC's driving cell into each input's capacitance, late and early, from the cell
    library that the corner's session read."""
    with open(log) as handle:
        paths = re.findall(r'^read (\S+\.lib(?:\.gz)?)', handle.read(), re.M)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        start = text.find(f'cell ({cell})')
        if start < 0:
            continue
        end = text.find('\n  cell (', start + 1)
        header = text[:text.find('\n  cell (')] + '\n'
        library = parse_liberty(header + text[start:end if end > 0 else None] + '\n}\n').find('library')[0]
        templates = {group.names[0]: group for group in library.find('lu_table_template')}
        tables = [read_table(table, templates) for pin in library.find('cell')[0].find('pin')
                  for timing in pin.find('timing') for table in timing.find('cell_rise') + timing.find('cell_fall')]
        if not tables:
            break
        delays = {}
        for port, capacitance in pins.items():
            found = [evaluate(table, [capacitance if 'capacitance' in variable else 0.0 for variable, _ in table[0]])
                     for table in tables]
            delays[port] = (max(found), min(found))
        return delays
    raise ValueError(f'{log}: no library of the session holds the driving cell {cell}')


def read_signoff(folder, mode, corner):
    """Reference registers, register clock arrivals and port slacks of sign-off's timing run, in ps."""
    path = os.path.join(folder, 'timing', mode, corner, 'sta.tsv')
    references, sinks, outputs, inputs = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reference':
                references[fields[1]] = (fields[2], float(fields[3]) * 1000)
            elif fields[0] == 'sink':
                sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3]) * 1000
            elif fields[0] == 'slack':
                side = 'setup' if fields[1] == 'max' else 'hold'
                slack = float(fields[4]) * 1000
                if fields[3] == '1':
                    outputs[(fields[5], side)] = slack
                elif len(fields) > 6:
                    key = (fields[6], side)
                    inputs[key] = min(slack, inputs.get(key, slack))
    if not references or not outputs:
        raise ValueError(f'{path} has no reference registers or no output slacks')
    return references, sinks, outputs, inputs


def signoff_layout(folder, layout):
    """Sign-off's report must be of the same routed layout as the views."""
    with open(os.path.join(folder, 'report.json')) as handle:
        inputs = json.load(handle).get('inputs', {})
    checked = [name for name in inputs if name.endswith('.def')]
    if not checked:
        raise ValueError(f'{folder}/report.json names no layout')
    digest = hashlib.sha256()
    with open(layout, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 24), b''):
            digest.update(block)
    # An ECO's configuration also reads its start layout, which sign-off does not time, so the timed
    # layout is the one that the configuration names under [files]
    with open(os.path.join(folder, 'report.json')) as handle:
        config = os.path.join('signoff', json.load(handle)['name'] + '.toml')
    with open(config, 'rb') as handle:
        settings = tomllib.load(handle)
    timed = settings['files']['def']
    for key, value in settings.get('vars', {}).items():
        timed = timed.replace('$' + key, value)
    if os.path.normpath(timed) not in checked or inputs[os.path.normpath(timed)] != digest.hexdigest():
        raise ValueError(f'sign-off in {folder} timed another layout than {layout}')
    return timed


def read_means(path):
    means = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith('#'):
                clock, mean = line.split('\t')[:2]
                means[clock] = float(mean)
    if not means:
        raise ValueError(f'{path} holds no clock arrival')
    return means


def check_session(log, corner):
    """A corner's model must come from a session that loaded that corner's cell libraries alone."""
    with open(log) as handle:
        read = re.findall(r'^read (\S+\.lib(?:\.gz)?)', handle.read(), re.M)
    cells = [os.path.basename(path) for path in read if 'fakeram' not in path]
    others = [name for name in cells if f'_{corner}_' not in name]
    if not cells or others:
        return [f'{corner} session read {len(cells)} cell libraries, {len(others)} of another corner '
                f'({", ".join(others[:3])})']
    return []


def value(arcs, port, clock, kinds, side, slew, load):
    """The worst of the rise and fall tables of an arc at the given slews and load."""
    found = []
    for key, table in arcs.items():
        if key[0] == port and key[1] == clock and key[2] in kinds and key[3] == side:
            point = [load if 'capacitance' in variable else slew for variable, _ in table[0]]
            found.append(evaluate(table, point))
    if not found:
        return None
    return min(found) if side == 'early' else max(found)


def port_slacks(arcs, budgets, latency, slew):
    """Slack of every timed port from the model and the SDC, with latency the mean clock arrival."""
    clocks, uncertainty, load, delays, _ = budgets
    slacks = {}
    for (port, direction, bound), (clock, delay) in delays.items():
        period = clocks[clock]
        if direction == 'output' and bound == 'max':
            late = value(arcs, port, clock, ('rising_edge',), 'late', slew, load)
            if late is not None:
                slacks[(port, 'setup')] = (period - uncertainty['setup'] - delay + latency[clock] - late, late)
        elif direction == 'output':
            early = value(arcs, port, clock, ('rising_edge',), 'early', slew, load)
            if early is not None:
                slacks[(port, 'hold')] = (early - latency[clock] - delay - uncertainty['hold'], early)
        elif bound == 'max':
            setup = value(arcs, port, clock, ('setup_rising',), 'setup', slew, load)
            if setup is not None:
                slacks[(port, 'setup')] = (period - uncertainty['setup'] - delay - latency[clock] - setup, setup)
        else:
            hold = value(arcs, port, clock, ('hold_rising',), 'hold', slew, load)
            if hold is not None:
                slacks[(port, 'hold')] = (delay + latency[clock] - hold - uncertainty['hold'], hold)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--typical', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('--sdc', required=True, help='hand-off SDC of the func mode')
    parser.add_argument('--other-sdc', nargs='*', default=[], help='hand-off SDCs of the other modes')
    parser.add_argument('--signoff', required=True, help="sign-off's output folder for this layout")
    parser.add_argument('--layout', required=True, help='routed DEF that the views and sign-off read')
    parser.add_argument('--sta', default='sta')
    # Right models sat 9% and more below SS, while a fast model written with the slow corner loaded beside
    # it came within 1 to 3% of SS on most arcs, and above it on some.
    parser.add_argument('--margin', type=float, default=0.05)
    # Transition at the ports for reading the tables (ps); the SDC's driver gives about this.
    parser.add_argument('--slew', type=float, default=10.0)
    # The models carry no derate, while sign-off times with 5% either way on the data and the clock
    # paths, so an output's slack may differ from sign-off's by about a tenth of its delay. On the routed
    # views the outputs agreed within 6 ps on the median, and within -47 to +60 ps at most.
    parser.add_argument('--tolerance', type=float, default=0.10)
    parser.add_argument('--tolerance-ps', type=float, default=20.0)
    parser.add_argument('--median-ps', type=float, default=10.0)
    # An input's slack counts both clock latencies and the port driver, so the derates leave it up to
    # about 40 ps above sign-off's at SS; 21 ps (setup) and 37 ps (hold) were seen on the median.
    parser.add_argument('--derate-ps', type=float, default=50.0)
    # The one reference register of the hand-off SDC against the mean arrival at each corner (ps)
    parser.add_argument('--reference-ps', type=float, default=5.0)
    arguments = parser.parse_args()

    sta = shutil.which(arguments.sta)
    if not sta:
        sys.exit(f'views: {arguments.sta} not found, so the models cannot be read back')
    paths = {'SS': arguments.slow, 'TT': arguments.typical, 'FF': arguments.fast}
    failed = []

    # Each model in a session of its own, read back whole
    arcs = {}
    for corner, path in paths.items():
        try:
            ports = read_back(path, sta)
            arcs[corner] = port_arcs(path)
            means = read_means(re.sub(r'\.lib$', '.clocks.tsv', path))
            failed += [('session', text) for text in check_session(re.sub(r'\.lib$', '.log', path), corner)]
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            sys.exit(f'views: {error}')
        outputs = sum(1 for key in arcs[corner] if key[2] == 'rising_edge')
        inputs = sum(1 for key in arcs[corner] if key[2] == 'setup_rising')
        print(f'views: {corner} {path} reads back, {ports} ports, {outputs} clock-to-output and '
              f'{inputs} setup tables, clock arrival {", ".join(f"{c} {m:.1f} ps" for c, m in means.items())}')
        arcs[corner] = (arcs[corner], means)

    # Clock-to-output below SS at TT and FF
    slow = {key: table for key, table in arcs['SS'][0].items() if key[2] == 'rising_edge'}
    if not slow:
        sys.exit('views: the SS model has no clock-to-output arc')
    for corner in ('TT', 'FF'):
        other = {key: table for key, table in arcs[corner][0].items() if key[2] == 'rising_edge'}
        failures, ratios = compare(slow, other, corner, arguments.margin)
        failed += [('corner order', text) for text in failures]
        if ratios:
            ratio, key, point, slow_delay, delay = max(ratios, key=lambda item: item[0])
            median = sorted(item[0] for item in ratios)[len(ratios) // 2]
            print(f'views: {corner} against SS on {len(ratios)} table points: median {median:.3f}, '
                  f'highest {ratio:.3f} at {key[0]} {key[3]} {key[4]} {point} ({delay:.2f} against {slow_delay:.2f})')

    # Port budgets of the hand-off SDC and sign-off's timing of the same layout
    try:
        names = sorted(pin.names[0] for pin, _ in model_pins(arguments.slow)[0])
        budgets = read_view_sdc(arguments.sdc, names)
        for path in arguments.other_sdc:
            print(f'views: {path} stands alone, {len(read_view_sdc(path, names)[3])} port delays')
        layout = signoff_layout(arguments.signoff, arguments.layout)
        print(f'views: sign-off in {arguments.signoff} timed the same layout ({layout})')
        signoff = {corner: read_signoff(arguments.signoff, 'func', corner) for corner in CORNERS}
        references = {clock: pin for clock, pin in re.findall(
            r'-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]', open(arguments.sdc).read())}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'views: {error}')

    print('views: corner side   ports  worst model slack            outputs against sign-off      '
          'inputs against sign-off')
    for corner in CORNERS:
        corner_arcs, means = arcs[corner]
        signoff_references, sinks, outputs, inputs = signoff[corner]

        # The hand-off SDC's one register per clock must sit near the mean at every corner.
        offsets = []
        for clock, pin in sorted(references.items()):
            arrivals = sinks.get(clock, {})
            if pin not in arrivals:
                failed.append(('reference', f'{corner} reference {pin} of {clock} is no register sink in sign-off'))
                continue
            offset = arrivals[pin] - sum(arrivals.values()) / len(arrivals)
            offsets.append(f'{clock} {offset:+.1f} ps')
            if abs(offset) > arguments.reference_ps:
                failed.append(('reference', f'{corner} reference {pin} of {clock} is clocked {offset:+.1f} ps from the mean'))

        # The models leave out the SDC's port driver, which sign-off counts: each input gets the driving
        # cell's delay into the input's capacitance in the model.
        capacitance = {pin.names[0]: float(pin.attributes.get('capacitance', 0))
                       for pin, direction in model_pins(paths[corner])[0] if direction == 'input'}
        try:
            driver = driver_delays(re.sub(r'\.lib$', '.log', paths[corner]), budgets[4], capacitance)
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f'views: {error}')
        print(f'views: {corner} reference registers against the mean: {", ".join(offsets)}; driver into the '
              f'inputs {min(late for late, _ in driver.values()):.1f} to {max(late for late, _ in driver.values()):.1f} ps')
        slacks = port_slacks(corner_arcs, budgets, means, arguments.slew)
        delays = budgets[3]
        for side in ('setup', 'hold'):
            keys = sorted(key for key in slacks if key[1] == side)
            if not keys:
                failed.append(('budget', f'{corner} model times no port for {side}'))
                continue
            budget = {}
            for key in keys:
                slack, delay = slacks[key]
                if key[0] in driver:
                    slack += driver[key[0]][1] if side == 'hold' else -driver[key[0]][0]
                budget[key] = slack
                if slack < 0:
                    failed.append(('budget', f'{corner} {key[0]} {side}: model slack {slack:.1f} ps against the SDC budget'))
            worst = min(keys, key=lambda key: budget[key])

            # Outputs: sign-off's slack at the port itself
            differences = sorted((budget[key] - outputs[key], key) for key in keys if key in outputs)
            for difference, key in differences:
                if abs(difference) > arguments.tolerance * abs(slacks[key][1]) + arguments.tolerance_ps:
                    failed.append(('sign-off', f'{corner} {key[0]} {side}: model slack {budget[key]:.1f} ps, '
                                  f'sign-off {outputs[key]:.1f} ps'))
            output_median = differences[len(differences) // 2][0] if differences else float('nan')
            if not differences or abs(output_median) > arguments.median_ps:
                failed.append(('sign-off', f'{corner} {side}: outputs differ from sign-off by {output_median:+.1f} ps on the median'))

            # Inputs: sign-off lists each register's worst path only, which bounds a port's slack from above.
            over = sorted((budget[key] - inputs[key], key) for key in keys if key in inputs)
            input_median = over[len(over) // 2][0] if over else float('nan')
            if not over or input_median > arguments.derate_ps:
                failed.append(('sign-off', f'{corner} {side}: inputs read {input_median:+.1f} ps above sign-off on the median'))
            print(f'views: {corner:6s} {side:5s}  {len(keys):5d}  {budget[worst]:7.1f} ps {worst[0]:15s}  '
                  f'{len(differences):3d}, median {output_median:+5.1f}, '
                  f'{differences[0][0]:+6.1f} to {differences[-1][0]:+6.1f} ps  '
                  f'{len(over):3d}, median {input_median:+5.1f}, up to {over[-1][0]:+6.1f} ps ({over[-1][1][0]})')

    kinds = {}
    for kind, text in failed:
        kinds.setdefault(kind, []).append(text)
    for kind, texts in kinds.items():
        for text in texts[:4]:
            print(f'views: FAIL {kind}: {text}')
        if len(texts) > 4:
            print(f'views: FAIL {kind}: {len(texts) - 4} more')
    if failed:
        print(f'views: 0 passed, 1 failed: {", ".join(f"{len(texts)} {kind}" for kind, texts in kinds.items())}')
        sys.exit(1)
    print('views: 1 passed, 0 failed')


if __name__ == '__main__':
    main()
