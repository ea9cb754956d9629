#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7'
KIT_GROUPS = ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE')
VT_SUFFIX = {'RVT': 'R', 'LVT': 'L', 'SLVT': 'SL'}

SCAN_FLOP = re.compile(r'^SDFH\w*_ASAP7_75t_(R|L|SL)$')
SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$')
BUFFER = re.compile(r'^BUF\w*_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^INV\w*_ASAP7_75t_(R|L|SL)$')
CLOCK_GATE = re.compile(r'^ICG\w*_ASAP7_75t_(R|L|SL)$')
AND2 = re.compile(r'^AND2x\w*_ASAP7_75t_(R|L|SL)$')
CLAMP = '*u_*clamp.*'
# the test-mode gate that the stitch puts ahead of a top chain's scan_out pin
OUTPUT_GATE = 'scan_out_gate_*'

# shift cycles beyond the longest chain, each of them a compared bit
MARGIN = 256
CLOCK_PERIOD_NS = 10
SIMULATION_SECONDS = 3600


class CheckError(Exception):
    pass


def run(command, log, seconds=None):
    try:
        with open(log, 'w') as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        raise CheckError(f'{command[0]} is not installed')
    except subprocess.TimeoutExpired:
        raise CheckError(f'{command[0]} ran out of its {seconds} s, see {log}')
    if result.returncode != 0:
        raise CheckError(f'{command[0]} failed (exit {result.returncode}), see {log}')


def read_config(path):
    text = Path(path).read_text()
    design = re.search(r'^export\s+DESIGN_NAME\s*\??=\s*(\S+)', text, flags=re.M)
    chains = re.search(r'^export\s+SCAN_CHAINS\s*\??=\s*(.+)$', text, flags=re.M)
    if not design or not chains:
        raise CheckError(f'{path} sets no DESIGN_NAME or no SCAN_CHAINS')
    ports = {}
    for clock, indices in re.findall(r'(\w+)\s*\{([\d\s]*)\}', chains.group(1)):
        ports[clock] = [int(index) for index in indices.split()]
    if not ports:
        raise CheckError(f'unparsed SCAN_CHAINS in {path}: {chains.group(1)}')
    return design.group(1), ports


# netlist
class Module:
    def __init__(self, name, data):
        self.name = name
        self.blackbox = bool(int(data.get('attributes', {}).get('blackbox', '0'), 2))
        self.ports = {port: (value['direction'], value['bits']) for port, value in data['ports'].items()}
        self.cells = data.get('cells', {})
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_names = {}
        for port, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == 'input':
                    self.driver[bit] = (None, port, index)
                else:
                    self.loads[bit].append((None, port, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get('port_directions')
            if directions is None and cell['connections']:
                raise CheckError(f'cell {cell_name} of {name} has an unknown type {cell["type"]}')
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == 'output':
                        if bit in self.driver:
                            raise CheckError(f'a net of {name} has two drivers, {cell_name} {pin} among them')
                        self.driver[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))
        for net, value in data.get('netnames', {}).items():
            for index, bit in enumerate(value['bits']):
                if isinstance(bit, str) or (bit in self.net_names and value.get('hide_name')):
                    continue
                width = len(value['bits'])
                self.net_names[bit] = f'{net}[{index}]' if width > 1 else net

    def cell_type(self, cell):
        return self.cells[cell]['type']

    def pin_bit(self, cell, pin, index=0):
        bits = self.cells[cell]['connections'].get(pin)
        if not bits or index >= len(bits) or isinstance(bits[index], str):
            return None
        return bits[index]


class Design:
    def __init__(self, data, top):
        self.modules = {name: Module(name, value) for name, value in data['modules'].items()}
        if top not in self.modules or self.modules[top].blackbox:
            raise CheckError(f'no module {top} in the netlists')
        self.top = top
        self.context_module = {(): top}
        self.walk((), top)

    def walk(self, context, name):
        for cell_name, cell in self.modules[name].cells.items():
            if self.is_hierarchical(cell['type']):
                self.context_module[context + (cell_name,)] = cell['type']
                self.walk(context + (cell_name,), cell['type'])

    def is_hierarchical(self, type_name):
        module = self.modules.get(type_name)
        return module is not None and not module.blackbox

    def module(self, context):
        return self.modules[self.context_module[context]]

    def contexts(self):
        return list(self.context_module)


def instance_name(context, cell=None):
    parts = list(context) + ([cell] if cell else [])
    return '/'.join(parts) if parts else '(top)'


def liberty_files(macros):
    lib = PLATFORM / 'lib/NLDM'
    files = []
    for group in KIT_GROUPS:
        for vt in VT_SUFFIX:
            found = sorted(lib.glob(f'asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*'))
            if len(found) != 1:
                raise CheckError(f'expected one {group} {vt} SS library in {lib}, found {len(found)}')
            files += found
    for macro in macros:
        path = lib / f'{macro}.lib'
        if path.exists():
            files.append(path)
    return files


def read_design(netlists, top, work, blackboxes=()):
    macros = json.loads((ROOT / 'design.json').read_text())['macros']
    script = [f'read_liberty -lib {path}' for path in liberty_files(macros)]
    empty = (PLATFORM / 'verilog/stdcell/empty.v').read_text()
    physical = ''.join(empty.replace('_ASAP7_75t_R', f'_ASAP7_75t_{suffix}') for suffix in VT_SUFFIX.values())
    (work / 'physical.v').write_text(physical)
    script.append(f'read_verilog -lib {work}/physical.v')
    script += [f'read_verilog -lib {path}' for path in blackboxes]
    script += [f'read_verilog {path}' for path in netlists]
    script += [f'hierarchy -check -top {top}', f'write_json {work}/netlist.json']
    (work / 'read.ys').write_text('\n'.join(script) + '\n')
    run(['yosys', '-q', '-s', str(work / 'read.ys')], work / 'yosys.log')
    return Design(json.loads((work / 'netlist.json').read_text()), top)


# chains
class Step:
    def __init__(self, kind, context, name, parity=0):
        self.kind = kind
        self.context = context
        self.name = name
        self.parity = parity


def follow(design, context, bit, parity, clamps, blocks):
    """scan inputs and output ports reached through repeaters, clamps and hierarchy"""
    found = []
    seen = set()
    stack = [(context, bit, parity, ())]
    while stack:
        context, bit, parity, via = stack.pop()
        if (context, bit) in seen:
            continue
        seen.add((context, bit))
        module = design.module(context)
        for cell, pin, index in module.loads.get(bit, ()):
            if cell is None:
                if context:
                    parent = design.module(context[:-1])
                    outer = parent.pin_bit(context[-1], pin, index)
                    if outer is not None:
                        stack.append((context[:-1], outer, parity, via + (Step('leave', context, f'{pin}[{index}]'),)))
                else:
                    found.append((Step('port', context, (pin, index), parity), via))
                continue
            type_name = module.cell_type(cell)
            output = module.pin_bit(cell, 'Y')
            if SCAN_FLOP.match(type_name):
                if pin == 'SI':
                    found.append((Step('flop', context, cell, parity), via))
            elif type_name in blocks:
                if pin == 'scan_in':
                    found.append((Step('block', context, (cell, index), parity), via))
            elif BUFFER.match(type_name) and output is not None:
                stack.append((context, output, parity, via + (Step('buffer', context, cell),)))
            elif INVERTER.match(type_name) and output is not None:
                stack.append((context, output, parity ^ 1, via + (Step('inverter', context, cell),)))
            elif AND2.match(type_name) and pin == 'A' and fnmatchcase(cell, OUTPUT_GATE) and output is not None:
                stack.append((context, output, parity, via + (Step('gate', context, cell),)))
            elif clamps and AND2.match(type_name) and pin == 'A' and fnmatchcase(cell, CLAMP) and output is not None:
                stack.append((context, output, parity, via + (Step('clamp', context, cell),)))
            elif design.is_hierarchical(type_name):
                inner = design.modules[type_name].ports[pin][1][index]
                if not isinstance(inner, str):
                    step = Step('enter', context + (cell,), f'{pin}[{index}]')
                    stack.append((context + (cell,), inner, parity, via + (step,)))
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.steps = []
        self.flops = []
        self.parity = None
        self.error = None

    def count(self, kind):
        return sum(step.kind == kind for step in self.steps)


def trace_chain(design, index, clamps=True, blocks=()):
    chain = Chain(index)
    root = design.module(())
    if 'scan_in' not in root.ports or 'scan_out' not in root.ports:
        raise CheckError(f'{design.top} has no scan_in or no scan_out port')
    bit = root.ports['scan_in'][1][index]
    if isinstance(bit, str):
        chain.error = f'scan_in[{index}] is tied to {bit}'
        return chain
    context = ()
    parity = 0
    where = f'scan_in[{index}]'
    visited = set()
    while True:
        reached = [(step, via) for step, via in follow(design, context, bit, parity, clamps, blocks)
                   if step.kind != 'port' or step.name[0] == 'scan_out']
        if not reached:
            chain.error = f'broken after {where}: it reaches no scan input and no scan_out port'
            return chain
        if len(reached) > 1:
            names = ', '.join(describe(step) for step, _ in reached[:4])
            chain.error = f'fork after {where}: it reaches {len(reached)} scan inputs or ports ({names})'
            return chain
        step, via = reached[0]
        chain.steps.extend(via)
        if step.kind == 'port':
            if step.name[1] != index:
                chain.error = f'ends at scan_out[{step.name[1]}] instead of scan_out[{index}]'
                return chain
            chain.parity = step.parity
            chain.steps.append(step)
            return chain
        if step.kind == 'block':
            cell, port = step.name
            if (step.context, step.name) in visited:
                chain.error = f'loop: {cell} scan_in[{port}] is reached twice'
                return chain
            visited.add((step.context, step.name))
            chain.steps.append(step)
            context = step.context
            bit = design.module(context).pin_bit(cell, 'scan_out', port)
            parity = step.parity
            where = f'{cell} scan_out[{port}]'
            if bit is None:
                chain.error = f'broken after {where}: the pin is unconnected'
                return chain
            continue
        key = (step.context, step.name)
        if key in visited:
            chain.error = f'loop: flop {instance_name(*key)} is reached twice'
            return chain
        visited.add(key)
        chain.flops.append(key)
        chain.steps.append(step)
        context = step.context
        module = design.module(context)
        bit = module.pin_bit(step.name, 'QN')
        parity = step.parity ^ 1
        where = f'flop {instance_name(*key)}'
        if bit is None:
            chain.error = f'broken after {where}: its QN is unconnected'
            return chain


def describe(step):
    if step.kind == 'port':
        return f'{step.name[0]}[{step.name[1]}]'
    if step.kind == 'block':
        return f'{step.name[0]} scan_in[{step.name[1]}]'
    return instance_name(step.context, step.name)


def local_clock(module, cell):
    bit = module.pin_bit(cell, 'CLK')
    for _ in range(64):
        if bit is None:
            return None
        driver = module.driver.get(bit)
        if driver is None:
            return None
        source, pin, _ = driver
        if source is None:
            return pin
        type_name = module.cell_type(source)
        if BUFFER.match(type_name) or INVERTER.match(type_name):
            bit = module.pin_bit(source, 'A')
        elif CLOCK_GATE.match(type_name):
            bit = module.pin_bit(source, 'CLK')
        else:
            return None
    return None


def scan_flops(module):
    flops = {}
    for cell_name, cell in module.cells.items():
        if SCAN_FLOP.match(cell['type']):
            flops[cell_name] = local_clock(module, cell_name)
    return flops


def stitched_lengths(total, ports):
    count = len(ports)
    return {port: (c + 1) * total // count - c * total // count for c, port in enumerate(ports)}


def chain_entry(chain):
    """the scan_in bit at which the chain enters the scope of its flops"""
    scope = chain.flops[0][0]
    if not scope:
        return chain.index
    for step in chain.steps:
        if step.kind == 'enter' and step.context == scope:
            match = re.fullmatch(r'scan_in\[(\d+)\]', step.name)
            return int(match.group(1)) if match else None
    return None


def check_chains(design, chains, configs):
    """scope, clock, expected length and coverage of every traced chain"""
    problems = defaultdict(list)
    flops_by_module = {}
    for context in design.contexts():
        module = design.module(context)
        if module.name not in flops_by_module:
            flops_by_module[module.name] = scan_flops(module)

    # scope and clock of each chain
    groups = defaultdict(list)
    for chain in chains:
        chain.scope = chain.clock = chain.expected = None
        if chain.error or not chain.flops:
            if not chain.error:
                problems[chain.index].append('holds no scan flop')
            continue
        scopes = {context for context, _ in chain.flops}
        if len(scopes) > 1:
            problems[chain.index].append('spans ' + ', '.join(sorted(instance_name(scope) for scope in scopes)))
            continue
        chain.scope = scopes.pop()
        flops = flops_by_module[design.module(chain.scope).name]
        clocks = Counter(flops[cell] for _, cell in chain.flops)
        if None in clocks:
            problems[chain.index].append(f'{clocks[None]} flops with a clock not traced to a port')
        if len(clocks) > 1:
            problems[chain.index].append('mixes clocks ' + ', '.join(sorted(str(clock) for clock in clocks)))
            continue
        chain.clock = next(iter(clocks))
        groups[(chain.scope, chain.clock)].append(chain)

    # expected length by the stitcher's split of each clock's flops over its ports
    for (scope, clock), members in groups.items():
        module = design.module(scope)
        if module.name not in configs:
            for chain in members:
                problems[chain.index].append(f'no SCAN_CHAINS is given for {module.name}')
            continue
        ports = configs[module.name].get(clock)
        if ports is None:
            for chain in members:
                problems[chain.index].append(f'{module.name} has no chain on {clock} in SCAN_CHAINS')
            continue
        total = sum(1 for value in flops_by_module[module.name].values() if value == clock)
        lengths = stitched_lengths(total, ports)
        for chain in members:
            entry = chain_entry(chain)
            if entry not in lengths:
                problems[chain.index].append(f'enters {instance_name(scope)} at scan_in[{entry}], which has no chain on {clock}')
                continue
            chain.expected = lengths[entry]
            if len(chain.flops) != chain.expected:
                problems[chain.index].append(
                    f'{len(chain.flops)} flops, but {total} scan flops on {clock} split over {len(ports)} chains give {chain.expected}')

    # every scan flop on exactly one chain
    on_chain = Counter()
    for chain in chains:
        for key in chain.flops:
            on_chain[key] += 1
    missing = []
    for context in design.contexts():
        module = design.module(context)
        for cell in flops_by_module[module.name]:
            if on_chain[(context, cell)] == 0:
                missing.append(instance_name(context, cell))
    return problems, missing, flops_by_module


# simulation
def cell_models(work, zero_start=False):
    source = PLATFORM / 'verilog/stdcell'
    kit = sorted(source.glob('asap7sc7p5t_*_RVT_*.v'))
    if len(kit) != len(KIT_GROUPS):
        raise CheckError(f'expected {len(KIT_GROUPS)} kit cell models in {source}, found {len(kit)}')
    text = ''.join(path.read_text() for path in kit)
    # flops get a 10 ps clock-to-output delay, which the models lack, so that in a
    # zero-delay run no flop behind deeper clock buffers sees its neighbour's new value.
    text, count = re.subn(r'\bbuf \((QN?), (int_fwire_IQN?)\);', r'buf #0.01 (\1, \2);', text)
    if count == 0:
        raise CheckError('no flop output found in the kit cell models')
    if zero_start:
        header = re.compile(r'^(primitive altos_\w+ \(q,[^;]*;\s*output q;\s*reg q;\s*input [^;]*;)', flags=re.M)
        text, count = header.subn(lambda match: match.group(1) + "\n\tinitial q = 1'b0;", text)
        if count == 0:
            raise CheckError('no sequential primitive found in the kit cell models')
    text += (source / 'empty.v').read_text()
    # the RVT copy alone keeps the UDPs, so it must be compiled ahead of the others
    files = []
    primitives = re.compile(r'^primitive\b.*?^endprimitive\b', flags=re.S | re.M)
    for suffix in VT_SUFFIX.values():
        copy = text if suffix == 'R' else primitives.sub('', text).replace('_ASAP7_75t_R', f'_ASAP7_75t_{suffix}')
        path = work / f'cells_{suffix}.v'
        path.write_text(copy)
        files.append(path)
    return files


def testbench(design, clocks, holds, cycles, work):
    root = design.module(())
    width = len(root.ports['scan_in'][1])
    lines = ['`timescale 1ns / 1ps', '', 'module scan_shift_tb;', '',
             '  reg clock = 1\'b0;',
             f'  reg [{width - 1}:0] pattern [0:{cycles - 1}];',
             f'  reg [{width - 1}:0] scan_in;',
             f'  wire [{width - 1}:0] scan_out;',
             '  integer cycle;', '  integer response;', '']
    connections = []
    for port, (direction, bits) in root.ports.items():
        size = len(bits)
        if port == 'scan_in':
            value = 'scan_in'
        elif port == 'scan_out':
            value = 'scan_out'
        elif direction != 'input':
            value = ''
        elif port in clocks:
            if size != 1:
                raise CheckError(f'clock port {port} is {size} bits wide')
            value = 'clock'
        elif port in ('scan_en', 'test_mode'):
            value = f"{size}'b{'1' * size}"
        elif port in holds:
            value = f"{size}'d{holds[port]}"
        else:
            value = f"{size}'d0"
        connections.append(f'    .{port}({value})')
    unknown = set(holds) - set(root.ports)
    if unknown:
        raise CheckError(f'held inputs that {design.top} does not have: {", ".join(sorted(unknown))}')
    lines += [f'  {design.top} dut (', ',\n'.join(connections), '  );', '']
    half = CLOCK_PERIOD_NS / 2
    lines += ['  initial begin',
              f'    $readmemb("{work}/pattern.txt", pattern);',
              f'    response = $fopen("{work}/response.txt", "w");',
              f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
              '      scan_in = pattern[cycle];',
              f'      #{half};',
              '      $fwrite(response, "%b\\n", scan_out);',
              "      clock = 1'b1;",
              f'      #{half};',
              "      clock = 1'b0;",
              '    end',
              '    $fclose(response);',
              '    $display("scan_shift_tb: done");',
              '    $finish;',
              '  end', '', 'endmodule']
    path = work / 'scan_shift_tb.v'
    path.write_text('\n'.join(lines) + '\n')
    return path, width


def simulate(design, netlists, clocks, holds, cycles, seed, work):
    tb, width = testbench(design, clocks, holds, cycles, work)
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / 'pattern.txt').write_text(''.join(''.join(str(bit) for bit in reversed(row)) + '\n' for row in pattern))
    models = sorted((ROOT / 'rtl/models').glob('*.sv'))
    command = ['iverilog', '-g2012', '-s', 'scan_shift_tb', '-o', str(work / 'scan_shift.vvp'), str(tb)]
    command += [str(path) for path in netlists] + [str(path) for path in models + cell_models(work)]
    print(f'iverilog: {len(netlists)} netlists, {len(models)} macro models, kit cell models')
    run(command, work / 'iverilog.log')
    print(f'vvp: {cycles} shift cycles at scan_en 1, test_mode 1' + ''.join(f', {port} {value}' for port, value in holds.items()))
    run(['vvp', '-n', str(work / 'scan_shift.vvp')], work / 'vvp.log', SIMULATION_SECONDS)
    if 'scan_shift_tb: done' not in (work / 'vvp.log').read_text():
        raise CheckError(f'the simulation ended early, see {work}/vvp.log')
    rows = (work / 'response.txt').read_text().split()
    if len(rows) != cycles or any(len(row) != width or set(row) - set('01xz') for row in rows):
        raise CheckError(f'unparsed response in {work}/response.txt')
    inputs = [''.join(str(pattern[cycle][index]) for cycle in range(cycles)) for index in range(width)]
    outputs = [''.join(rows[cycle][width - 1 - index] for cycle in range(cycles)) for index in range(width)]
    return inputs, outputs


def measure(sent, received):
    """latency and inversion at which the response repeats the pattern"""
    inverted = sent.translate(str.maketrans('01', '10'))
    for delay in range(0, len(sent) - MARGIN // 2):
        for parity, source in ((0, sent), (1, inverted)):
            if received[delay:] == source[:len(sent) - delay]:
                return delay, parity
    return None


def parse_holds(values):
    holds = {}
    for value in values:
        match = re.fullmatch(r'(\w+)=(\d+)', value)
        if not match:
            raise CheckError(f'--hold takes PORT=VALUE, not {value}')
        holds[match.group(1)] = int(match.group(2))
    return holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlists', nargs='+', help='structural Verilog, the top and every block below it')
    parser.add_argument('--top', required=True)
    parser.add_argument('--config', action='append', required=True, help='flow config.mk with SCAN_CHAINS, one per level')
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held through shift')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--expect-fail', action='store_true', help='pass only when a chain fails')
    args = parser.parse_args()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in args.netlists:
            if not Path(path).is_file():
                raise CheckError(f'missing netlist {path}')
        configs = dict(read_config(path) for path in args.config)
        holds = parse_holds(args.hold)
        print(f'reading {" ".join(args.netlists)}')
        design = read_design(args.netlists, args.top, args.work)
        root = design.module(())
        count = len(root.ports['scan_in'][1]) if 'scan_in' in root.ports else 0
        if count == 0 or len(root.ports.get('scan_out', ('', []))[1]) != count:
            raise CheckError(f'{args.top} needs scan_in and scan_out ports of one width')
        chains = [trace_chain(design, index) for index in range(count)]
        problems, missing, flops_by_module = check_chains(design, chains, configs)
        with open(args.work / 'chains.txt', 'w') as listing:
            for chain in chains:
                for position, key in enumerate(chain.flops):
                    listing.write(f'{chain.index} {position} {instance_name(*key)}\n')

        longest = max([len(chain.flops) for chain in chains] + [chain.expected or 0 for chain in chains])
        cycles = longest + MARGIN
        clocks = {clock for ports in configs.values() for clock in ports}
        netlists = [Path(path) for path in args.netlists]
        inputs, outputs = simulate(design, netlists, clocks, holds, cycles, args.seed, args.work)
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        print(f'error: {error}')
        print('scan_shift: FAIL')
        return 1

    # results
    failed = 0
    header = (f'{"chain":>5}  {"scope":<10} {"clock":<9} {"flops":>6} {"buffers":>7} {"inverters":>9}  '
              f'{"output":<8} {"expected":>8} {"simulated":>9} {"output":<8}  result')
    print(header)
    notes = []
    for chain in chains:
        length = len(chain.flops)
        measured = measure(inputs[chain.index], outputs[chain.index])
        start = max(length, chain.expected or 0)
        unknown = next((cycle for cycle, value in enumerate(outputs[chain.index][start:]) if value in 'xz'), None)
        if unknown is not None:
            problems[chain.index].append(f'unknown scan_out from shift cycle {start + unknown}')
        if chain.error:
            problems[chain.index].insert(0, chain.error)
        else:
            if measured is None:
                problems[chain.index].append('scan_out never repeats scan_in at any latency')
            elif measured != (length, chain.parity):
                problems[chain.index].append(
                    f'scan_out repeats scan_in after {measured[0]} cycles, '
                    f'{"inverted" if measured[1] else "not inverted"}')
        output = '-' if chain.parity is None else ('inverted' if chain.parity else 'true')
        simulated = (measured[0], 'inverted' if measured[1] else 'true') if measured else ('none', '-')
        result = 'FAIL' if problems[chain.index] else 'pass'
        failed += result == 'FAIL'
        scope = '-' if chain.scope is None else '/'.join(chain.scope) or args.top
        print(f'{chain.index:>5}  {scope:<10} {chain.clock or "-":<9} {length:>6} {chain.count("buffer"):>7} '
              f'{chain.count("inverter"):>9}  {output:<8} '
              f'{chain.expected if chain.expected is not None else "-":>8} {simulated[0]:>9} {simulated[1]:<8}  {result}')
        notes += [f'chain {chain.index}: {problem}' for problem in problems[chain.index]]
    for note in notes:
        print(note)

    print(f'scan flops: {sum(len(chain.flops) for chain in chains)} on chains, {len(missing)} on none')
    for name in missing[:10]:
        print(f'not on a chain: {name}')
    plain = Counter()
    for context in design.contexts():
        module = design.module(context)
        for cell in module.cells.values():
            if SEQUENTIAL.match(cell['type']) and not SCAN_FLOP.match(cell['type']):
                plain[instance_name(context)] += 1
    if plain:
        print('flops without scan: ' + ', '.join(f'{scope} {count}' for scope, count in sorted(plain.items())))

    passed = failed == 0 and not missing
    if args.expect_fail:
        print('a chain fails, as expected for this input' if not passed else 'every chain passes, but this input should fail')
        passed = not passed
    print(f'scan_shift: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
