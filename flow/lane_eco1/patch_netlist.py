#!/usr/bin/env python3
"""Functional patch of a routed database from a new synthesized netlist.

The routed database comes as a dump of its cells, pins and ports (written by
patch.tcl). Registers and macros pair by name. The next-state cones of the
changed and new registers are taken from the new netlist and given to the
database as Tcl edits. Where a net of the new cone already has a twin in the
database, the cone ends there, and only the gates in front of it are copied.
Twins are found by simulating both netlists from the same random register,
macro and port values; the equivalence checks then prove each pairing. Gates
of the old cones that drive nothing afterwards are swept. The same signatures
compare every other register input, macro input and output port of the two
designs, and a difference that the list of changes leaves out stops the
patch. A name that ends in * lists every register that it begins, and
macro pins and output ports can be listed as "pin INSTANCE/PIN" and
"port NAME".
"""

import argparse
import glob
import random
import re
import sys
import zlib
from collections import defaultdict

BUFFER = re.compile(r'^BUF$|^HB\d$')
# A copy of a net is taken through plain buffers only, since a hold
# buffer's output comes late by design.
COPY_BUFFER = re.compile(r'^BUF$')


def base_of(master):
    match = re.match(r'^([A-Z0-9]+?)x(p?\d+[a-z]*)_ASAP7_75t_(R|L|SL)$', master)
    return match.group(1) if match else master


# Random values: 512 patterns at each of five densities of ones, so that
# rare conditions such as a wide compare still show in the signatures
DENSITIES = [(1, 16), (1, 4), (1, 2), (3, 4), (15, 16)]
GROUP = 512
WIDTH = GROUP * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    generator = random.Random(zlib.crc32(name.encode()))
    value = 0
    for index, (ones, total) in enumerate(DENSITIES):
        words = [generator.getrandbits(GROUP) for _ in range(4)]
        if (ones, total) == (1, 16):
            word = words[0] & words[1] & words[2] & words[3]
        elif (ones, total) == (1, 4):
            word = words[0] & words[1]
        elif (ones, total) == (1, 2):
            word = words[0]
        elif (ones, total) == (3, 4):
            word = words[0] | words[1]
        else:
            word = words[0] | words[1] | words[2] | words[3]
        value |= word << (index * GROUP)
    return value


def read_functions(lib_dir):
    """Output functions of the combinational cells, from the slow Liberty."""
    functions = defaultdict(dict)
    for path in sorted(glob.glob(f'{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib')):
        if 'FAKE' in path or 'SRAM' in path:
            continue
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1)
                if re.fullmatch(r'[()!A-Za-z0-9_ *+]+', expression) and 'IQ' not in expression:
                    functions[cell][pin] = compile_function(expression)
    return functions


def compile_function(expression):
    text = re.sub(r'[A-Za-z_]\w*', lambda m: f"v['{m.group(0)}']", expression)
    text = re.sub(r'(?<![\w\'])1(?![\w\'])', 'M', text)
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return eval(f'lambda v, M: ({text}) & M')


def odb_name(name):
    # An escaped Verilog name keeps its brackets escaped in the database.
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


# New netlist
def parse_verilog(path, top):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'patch_netlist: no module {top} in {path}')
    body = module.group(1)
    ports = {}
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r'\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', body):
        for name in [n.strip() for n in names.split(',')]:
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f'{name}[{bit}]'] = direction
                widths[name] = (int(msb), int(lsb))
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;', re.S)
    for master, name, pins in pattern.findall(body):
        if master in ('input', 'output', 'wire', 'inout', 'module', 'assign'):
            continue
        connections = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', pins, re.S):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith('{'):
                parts = [p.strip() for p in expression.strip('{} \n').split(',')]
                width = len(parts)
                for index, part in enumerate(parts):
                    connections[f'{pin}[{width - 1 - index}]'] = net_name(part)
            else:
                connections[pin] = net_name(expression)
        cells[odb_name(name)] = (master, connections)
    return ports, widths, cells


def net_name(expression):
    expression = expression.strip()
    if expression.startswith('\\'):
        return expression.split()[0]
    return expression


# Database dump
def read_dump(path):
    masters = {}
    cells = {}
    ports = {}
    places = {}
    current = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        kind = fields[0]
        if kind == 'M':
            name, sequential, block = fields[1], fields[2] == '1', fields[3] == '1'
            masters[name] = {'sequential': sequential, 'block': block, 'pins': {}}
        elif kind == 'T':
            masters[fields[1]]['pins'][fields[2]] = fields[3]
        elif kind == 'I':
            current = fields[1]
            cells[current] = (fields[2], {})
            if len(fields) > 4:
                places[current] = (int(fields[3]), int(fields[4]))
        elif kind == 'P':
            cells[current][1][fields[1]] = fields[2]
        elif kind == 'B':
            ports[fields[1]] = (fields[2], fields[3])
    return masters, cells, ports, places


class Design:
    """Cells and nets with their drivers and loads."""

    def __init__(self, masters, cells, ports):
        self.masters = masters
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(set)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                self.attach(name, pin, net)
        for port, (direction, net) in ports.items():
            if direction == 'INPUT':
                self.driver[net] = ('port', port)
            else:
                self.loads[net].add(('port', port))

    def direction(self, cell, pin):
        master = self.cells[cell][0]
        bare = re.sub(r'\[\d+\]$', '', pin)
        pins = self.masters[master]['pins']
        return pins.get(pin, pins.get(bare, 'INPUT'))

    def attach(self, cell, pin, net):
        if self.direction(cell, pin) == 'OUTPUT':
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].add((cell, pin))

    def detach(self, cell, pin, net):
        if self.direction(cell, pin) == 'OUTPUT':
            self.driver.pop(net, None)
        else:
            self.loads[net].discard((cell, pin))

    def is_leaf_cell(self, cell):
        master = self.masters[self.cells[cell][0]]
        return master['sequential'] or master['block']


def simulate(design, functions, known):
    """Signatures of every net that the design's cells and ports drive."""
    values = dict(known)
    for port, (direction, net) in design.ports.items():
        if direction == 'INPUT':
            values[net] = leaf_value('port ' + port)
    for cell, (master, pins) in design.cells.items():
        if design.is_leaf_cell(cell):
            for pin, net in pins.items():
                if design.direction(cell, pin) == 'OUTPUT':
                    values[net] = leaf_value(f'cell {cell} {pin}')

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = design.driver.get(top)
            if driver is None or driver[0] == 'port':
                values[top] = leaf_value('open ' + top)
                stack.pop()
                continue
            cell, out_pin = driver
            master, pins = design.cells[cell]
            inputs = {p: n for p, n in pins.items() if design.direction(cell, p) == 'INPUT'}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = functions.get(master, {}).get(out_pin)
            if function is None:
                values[top] = leaf_value('open ' + top)
            else:
                values[top] = function({p: values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return values[net]

    return values, evaluate


def main():
    global GROUP, WIDTH, MASK
    parser = argparse.ArgumentParser()
    parser.add_argument('--dump', required=True, help='cells, pins and ports of the routed database')
    parser.add_argument('--netlist', required=True, help='new synthesized netlist')
    parser.add_argument('--registers', required=True, help='register record of the new synthesis')
    parser.add_argument('--changed', required=True, help='RTL registers whose next state changed')
    parser.add_argument('--top', default='lzd_lane')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--liberty', required=True, help='folder of the slow Liberty files')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--copies', choices=('root', 'nearest'), default='root',
                        help='net of a buffer tree that a new gate takes')
    parser.add_argument('--pairing', choices=('signatures', 'registers'), default='signatures',
                        help='which database nets a copied cone may end on')
    parser.add_argument('--patterns', type=int, default=GROUP, help='random patterns at each density')
    parser.add_argument('--edits', required=True, help='Tcl edits to write')
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()
    GROUP = args.patterns
    WIDTH = GROUP * len(DENSITIES)
    MASK = (1 << WIDTH) - 1

    masters, db_cells, db_ports, places = read_dump(args.dump)
    db = Design(masters, db_cells, db_ports)

    new_ports, _, new_cells = parse_verilog(args.netlist, args.top)
    missing = sorted({m for m, _ in new_cells.values()} - set(masters))
    if missing:
        sys.exit(f'patch_netlist: the database has no master {missing[:5]}')

    # Registers renamed by their flop's kind
    # Synthesis ends a register's name with its kind ($_DFFE_PP_ with an
    # enable, $_DFF_P_ without), so a patch that drops a register's enable
    # renames it. Such a register takes its released name, and both designs
    # pair it as one register with a changed next state.
    def register_name(cell):
        return re.sub(r'\$_[A-Z0-9_]+_$', '', cell)

    db_by_name = defaultdict(list)
    for cell, (master, _) in db_cells.items():
        if masters[master]['sequential']:
            db_by_name[register_name(cell)].append(cell)
    renamed = {}
    for cell, (master, _) in new_cells.items():
        if cell in db_cells or not masters[master]['sequential']:
            continue
        twins = db_by_name.get(register_name(cell), [])
        if len(twins) == 1 and twins[0] not in new_cells:
            renamed[cell] = twins[0]
    new_cells = {renamed.get(cell, cell): value for cell, value in new_cells.items()}
    new_port_nets = {name: ('INPUT' if d == 'input' else 'OUTPUT', name) for name, d in new_ports.items()}
    new = Design(masters, new_cells, new_port_nets)

    # Register record: RTL name to instance
    instance_of = defaultdict(list)
    dropped = set()
    for line in open(args.registers):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) < 3:
            continue
        source = fields[0]
        if fields[1] == 'kept':
            instance = odb_name('\\' + fields[2])
            instance = renamed.get(instance, instance)
            instance_of[source].append(instance)
            instance_of[re.sub(r'\[\d+\]$', '', source)].append(instance)
        else:
            dropped.add(source)
            dropped.add(re.sub(r'\[\d+\]$', '', source))

    summary = [f'renamed\t{cell}\t{name}' for cell, name in sorted(renamed.items())]
    changed = []
    changed_pins = []
    for line in open(args.changed):
        name = line.split('#')[0].strip()
        if not name:
            continue
        # A macro's input pin or an output port, whose cone changed
        if name.startswith('pin '):
            cell, _, pin = name[4:].strip().rpartition('/')
            changed_pins.append((odb_name(cell) if cell.startswith('\\') else cell, pin))
            continue
        if name.startswith('port '):
            changed_pins.append(('port', name[5:].strip()))
            continue
        # A trailing * takes every register whose name begins so.
        if name.endswith('*'):
            matches = sorted(s for s in instance_of if s.startswith(name[:-1]))
            if not matches:
                sys.exit(f'patch_netlist: no register of the new netlist matches {name}')
            changed.extend(sorted({i for s in matches for i in instance_of[s]}))
            continue
        if name not in instance_of:
            if name in dropped:
                summary.append(f'dropped by synthesis\t{name}')
                continue
            sys.exit(f'patch_netlist: {name} is no register of the new netlist')
        changed.extend(instance_of[name])

    edits = []
    serial = {'cell': 0, 'net': 0}

    def fresh(kind):
        serial[kind] += 1
        return f'{args.prefix}_{kind}_{serial[kind]}'

    def braced(text):
        return '{' + text + '}'

    # Registers of both designs
    new_registers = {c for c in new_cells if new.is_leaf_cell(c)}
    db_registers = {c for c in db_cells if db.is_leaf_cell(c)}
    added = sorted(new_registers - db_registers)
    removed = sorted(c for c in db_registers - new_registers
                     if not masters[db_cells[c][0]]['block'])
    for cell in added:
        if not new_cells[cell][0].startswith('DFF'):
            sys.exit(f'patch_netlist: new cell {cell} ({new_cells[cell][0]}) is no plain flop')

    # Database nets through buffers
    def root(net, depth=0):
        driver = db.driver.get(net)
        if driver and driver[0] != 'port' and depth < 64:
            master = db.cells[driver[0]][0]
            if BUFFER.match(base_of(master)) and not db.is_leaf_cell(driver[0]):
                source = db.cells[driver[0]][1].get('A')
                if source:
                    return root(source, depth + 1)
        return net

    # Signatures of both designs
    # A register, macro pin or port takes the same random values in both,
    # by name. Each signature keeps the database net nearest its gate, ahead
    # of the buffers that repair put behind it.
    functions = read_functions(args.liberty)
    db_values, db_evaluate = simulate(db, functions, {})
    new_values, new_evaluate = simulate(new, functions, {})
    twins = {}
    for net in list(db.driver):
        driver = db.driver[net]
        if driver[0] != 'port' and db.cells[driver[0]][0].startswith(('TAPCELL', 'FILLER')):
            continue
        value = db_evaluate(net)
        if value in (0, MASK):
            continue
        if value not in twins or (root(net) == net and root(twins[value]) != twins[value]):
            twins[value] = net

    # Every other end must be unchanged
    # Each input of a register or macro that both designs have, and each
    # output port, is compared by its signature. A difference that the list
    # does not name would be left out of the patch, so it stops the patch.
    # Clock and scan pins are the layout's.
    listed = set(changed) | set(changed_pins)
    unlisted = []
    for cell, (master, pins) in sorted(new_cells.items()):
        if not new.is_leaf_cell(cell) or cell not in db_cells:
            continue
        for pin, new_net in sorted(pins.items()):
            if new.direction(cell, pin) != 'INPUT' or pin in ('CLK', 'SE', 'SI') or pin.startswith('scan_'):
                continue
            db_net = db_cells[cell][1].get(pin)
            if db_net is None or db_evaluate(db_net) == new_evaluate(new_net):
                continue
            if cell not in listed and (cell, pin) not in listed:
                unlisted.append(f'{cell}/{pin}' if masters[master]['block'] else cell)
    for port, (direction, _) in sorted(new_port_nets.items()):
        if direction != 'OUTPUT' or port.startswith('scan_') or port not in db_ports:
            continue
        if db_evaluate(db_ports[port][1]) != new_evaluate(port) and ('port', port) not in listed:
            unlisted.append(f'port {port}')
    if unlisted:
        with open(args.summary, 'w') as handle:
            handle.write('# ends that differ from the database and are not listed\n')
            handle.write('\n'.join(f'unlisted\t{name}' for name in unlisted) + '\n')
        sys.exit(f'patch_netlist: {len(unlisted)} ends differ from the database but are not listed in '
                 f'{args.changed}, for example {", ".join(unlisted[:8])}')

    # Copies of a buffered net
    # The layout buffers long and wide nets (a reset, an enable) into trees.
    # With --copies nearest a new gate takes the net of that tree whose
    # driver stands nearest the register that its cone feeds, so that it
    # neither loads the root nor draws a wire across the block. ECO 1 was
    # laid out with the roots (--copies root), which keeps it as released.
    anchor = [None]

    def nearest_copy(net):
        if args.copies == 'root' or anchor[0] is None:
            return net
        copies = [net]
        queue = [net]
        while queue:
            for load_cell, _ in db.loads.get(queue.pop(), ()):
                if load_cell == 'port' or not COPY_BUFFER.match(base_of(db_cells[load_cell][0])):
                    continue
                out = db_cells[load_cell][1].get('Y')
                if out is not None and out not in copies:
                    copies.append(out)
                    queue.append(out)
        if len(copies) == 1:
            return net
        ax, ay = anchor[0]

        def distance(copy):
            driver = db.driver.get(copy)
            if driver is None or driver[0] == 'port' or driver[0] not in places:
                return float('inf')
            x, y = places[driver[0]]
            return abs(x - ax) + abs(y - ay)
        best = min(copies, key=distance)
        if best != net:
            counts['nets taken from a nearer copy'] += 1
        return best

    # Leaves and cones
    mapped = {}
    counts = defaultdict(int)

    def leaf_net(new_net):
        driver = new.driver.get(new_net)
        if driver is None:
            sys.exit(f'patch_netlist: net {new_net} of the new netlist has no driver')
        cell, pin = driver
        if cell == 'port':
            net = db_ports[pin][1]
            # An input that the layout buffered is taken behind its buffer.
            loads = db.loads.get(net, set())
            if len(loads) == 1:
                (load_cell, load_pin), = loads
                if load_cell != 'port' and BUFFER.match(base_of(db_cells[load_cell][0])):
                    net = db_cells[load_cell][1].get('Y', net)
            return nearest_copy(net)
        if cell not in db_cells:
            if cell in added:
                return None
            sys.exit(f'patch_netlist: leaf {cell} of the new netlist is not in the database')
        net = db_cells[cell][1].get(pin)
        if net is None:
            net = fresh('net')
            edits.append(f'eco_net {braced(net)}')
            edits.append(f'eco_connect {braced(cell)} {pin} {braced(net)}')
            db.attach(cell, pin, net)
            db_cells[cell][1][pin] = net
        return nearest_copy(net)

    def map_net(new_net):
        if new_net in mapped:
            return mapped[new_net]
        driver = new.driver.get(new_net)
        if driver is None:
            sys.exit(f'patch_netlist: net {new_net} of the new netlist has no driver')
        cell, pin = driver
        # Leaves are not kept, since a wide one depends on the cone's register.
        if cell == 'port' or new.is_leaf_cell(cell):
            net = leaf_net(new_net)
            if net is None:
                net = mapped[new_net]
            return net
        value = new_evaluate(new_net)
        if value not in (0, MASK) and args.pairing == 'signatures':
            if value in twins:
                counts['nets paired'] += 1
                mapped[new_net] = nearest_copy(twins[value])
                return mapped[new_net]
            if value ^ MASK in twins:
                counts['inverters added'] += 1
                inverter = fresh('cell')
                net = fresh('net')
                source = nearest_copy(twins[value ^ MASK])
                edits.append(f'eco_cell {braced(inverter)} {args.inverter}')
                edits.append(f'eco_net {braced(net)}')
                edits.append(f'eco_connect {braced(inverter)} A {braced(source)}')
                edits.append(f'eco_connect {braced(inverter)} Y {braced(net)}')
                db_cells[inverter] = (args.inverter, {'A': source, 'Y': net})
                db.attach(inverter, 'A', source)
                db.attach(inverter, 'Y', net)
                twins[value] = net
                mapped[new_net] = net
                return net
        master, pins = new_cells[cell]
        inputs = {p: map_net(n) for p, n in pins.items() if new.direction(cell, p) == 'INPUT'}
        if BUFFER.match(base_of(master)):
            mapped[new_net] = inputs['A']
            counts['buffers passed'] += 1
            return inputs['A']
        copy = fresh('cell')
        counts['gates copied'] += 1
        edits.append(f'eco_cell {braced(copy)} {master}')
        db_cells[copy] = (master, {})
        for in_pin, db_net in inputs.items():
            edits.append(f'eco_connect {braced(copy)} {in_pin} {braced(db_net)}')
            db_cells[copy][1][in_pin] = db_net
            db.attach(copy, in_pin, db_net)
        for out_pin, out_net in pins.items():
            if new.direction(cell, out_pin) != 'OUTPUT':
                continue
            db_net = fresh('net')
            edits.append(f'eco_net {braced(db_net)}')
            edits.append(f'eco_connect {braced(copy)} {out_pin} {braced(db_net)}')
            db_cells[copy][1][out_pin] = db_net
            db.attach(copy, out_pin, db_net)
            mapped[out_net] = db_net
            out_value = new_evaluate(out_net)
            if out_value not in (0, MASK) and out_value not in twins:
                twins[out_value] = db_net
        return mapped[new_net]

    # New registers first, so that the cones can end on them. They stay
    # plain flops off the scan chains.
    clock_sources = {}
    for cell in added:
        master, pins = new_cells[cell]
        edits.append(f'eco_cell {braced(cell)} {master}')
        db_cells[cell] = (master, {})
        qn = pins.get('QN')
        if qn is not None:
            net = fresh('net')
            edits.append(f'eco_net {braced(net)}')
            edits.append(f'eco_connect {braced(cell)} QN {braced(net)}')
            db_cells[cell][1]['QN'] = net
            db.attach(cell, 'QN', net)
            mapped[qn] = net
        clock = pins['CLK']
        source = new.driver.get(clock)
        if source is None:
            sys.exit(f'patch_netlist: the clock of {cell} has no driver')
        clock_sources[cell] = source
        summary.append(f'added\t{cell}\t{master}')

    # Roots: each changed and new register's data input
    rewired = []
    for cell in sorted(set(changed)) + added:
        if cell not in new_cells:
            sys.exit(f'patch_netlist: {cell} is not in the new netlist')
        master, pins = new_cells[cell]
        if 'D' not in pins:
            sys.exit(f'patch_netlist: {cell} has no data input')
        anchor[0] = places.get(cell)
        net = map_net(pins['D'])
        old = db_cells[cell][1].get('D')
        if old is not None and (root(old) == root(net) or db_evaluate(old) == new_evaluate(pins['D'])):
            summary.append(f'unchanged\t{cell}')
            continue
        if old is not None:
            edits.append(f'eco_disconnect {braced(cell)} D')
            db.detach(cell, 'D', old)
            rewired.append(old)
        edits.append(f'eco_connect {braced(cell)} D {braced(net)}')
        db_cells[cell][1]['D'] = net
        db.attach(cell, 'D', net)
        if cell not in added:
            summary.append(f'changed\t{cell}')

    # Roots on macro pins and output ports
    # An output port takes its new cone through the buffer that drives it.
    for cell, pin in changed_pins:
        if cell == 'port':
            if pin not in new_port_nets or pin not in db_ports:
                sys.exit(f'patch_netlist: {pin} is no output port of both designs')
            net = map_net(pin)
            driver = db.driver.get(db_ports[pin][1])
            if driver is None or driver[0] == 'port' or not BUFFER.match(base_of(db_cells[driver[0]][0])):
                sys.exit(f'patch_netlist: port {pin} has no buffer in front of it to take its new cone')
            cell, pin = driver[0], 'A'
        else:
            if cell not in new_cells or cell not in db_cells or pin not in new_cells[cell][1]:
                sys.exit(f'patch_netlist: {cell}/{pin} is no macro pin of both designs')
            anchor[0] = places.get(cell)
            net = map_net(new_cells[cell][1][pin])
        old = db_cells[cell][1].get(pin)
        if old is not None and root(old) == root(net):
            summary.append(f'unchanged\t{cell}/{pin}')
            continue
        if old is not None:
            edits.append(f'eco_disconnect {braced(cell)} {pin}')
            db.detach(cell, pin, old)
            rewired.append(old)
        edits.append(f'eco_connect {braced(cell)} {pin} {braced(net)}')
        db_cells[cell][1][pin] = net
        db.attach(cell, pin, net)
        summary.append(f'changed\t{cell}/{pin}')

    # Clocks of the new registers: the clock gate's output, or the clock
    # port, whose leaf net patch.tcl picks by distance
    for cell in added:
        source_cell, source_pin = clock_sources[cell]
        if source_cell == 'port':
            edits.append(f'eco_clock {braced(cell)} port {braced(source_pin)}')
        else:
            edits.append(f'eco_clock {braced(cell)} {braced(source_cell)} {source_pin}')

    # Removed registers leave the scan chain, which closes behind them.
    # The chain may run from the register through buffers that the layout
    # put on it; such a buffer is moved over with the next stage's pin.
    def scan_pin(load_pin):
        return load_pin == 'SI' or load_pin.startswith('scan_in')

    def reaches_scan(net, depth=0):
        for load_cell, load_pin in db.loads.get(net, ()):
            if load_cell == 'port' or scan_pin(load_pin):
                return True
            if depth < 64 and BUFFER.match(base_of(db_cells[load_cell][0])):
                out = db_cells[load_cell][1].get('Y')
                if out is not None and reaches_scan(out, depth + 1):
                    return True
        return False

    for cell in removed:
        pins = db_cells[cell][1]
        scan_in = pins.get('SI')
        scan_out = pins.get('QN')
        if scan_out is not None:
            for load_cell, load_pin in sorted(db.loads.get(scan_out, set())):
                on_chain = load_cell == 'port' or scan_pin(load_pin) or (
                    BUFFER.match(base_of(db_cells[load_cell][0]))
                    and reaches_scan(db_cells[load_cell][1].get('Y')))
                if not on_chain:
                    continue
                # A chain that ends on the removed register would need its
                # port moved to another net, which the patch does not do.
                if load_cell == 'port' or scan_in is None:
                    sys.exit(f'patch_netlist: the removed register {cell} ends a scan chain at {load_pin}')
                edits.append(f'eco_disconnect {braced(load_cell)} {load_pin}')
                edits.append(f'eco_connect {braced(load_cell)} {load_pin} {braced(scan_in)}')
                db.detach(load_cell, load_pin, scan_out)
                db.attach(load_cell, load_pin, scan_in)
        for pin, net in pins.items():
            db.detach(cell, pin, net)
            if db.direction(cell, pin) == 'INPUT':
                rewired.append(net)
        edits.append(f'eco_remove {braced(cell)}')
        summary.append(f'removed\t{cell}')

    # Sweep of the gates that now drive nothing
    swept = 0
    work = list(rewired)
    while work:
        net = work.pop()
        if db.loads.get(net):
            continue
        driver = db.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        cell = driver[0]
        if cell not in db_cells or db.is_leaf_cell(cell):
            continue
        master, pins = db_cells[cell]
        outputs = [n for p, n in pins.items() if db.direction(cell, p) == 'OUTPUT']
        if any(db.loads.get(n) for n in outputs):
            continue
        for pin, pin_net in list(pins.items()):
            db.detach(cell, pin, pin_net)
            if db.direction(cell, pin) == 'INPUT':
                work.append(pin_net)
        del db_cells[cell]
        edits.append(f'eco_remove {braced(cell)}')
        summary.append(f'swept\t{cell}\t{master}')
        swept += 1

    with open(args.edits, 'w') as handle:
        handle.write('# generated by flow/lane_eco1/patch_netlist.py\n')
        handle.write('\n'.join(edits) + '\n')
    figures = (f'registers changed {sum(1 for s in summary if s.startswith("changed"))}, '
               f'added {len(added)}, removed {len(removed)}; gates copied {counts["gates copied"]}, '
               f'nets paired {counts["nets paired"]}, inverters added {counts["inverters added"]}, '
               f'buffers passed {counts["buffers passed"]}, '
               f'nets taken from a nearer copy {counts["nets taken from a nearer copy"]}, swept {swept}')
    with open(args.summary, 'w') as handle:
        handle.write('# ' + figures + '\n')
        handle.write('\n'.join(summary) + '\n')
    print('patch_netlist:', figures)


if __name__ == '__main__':
    main()
