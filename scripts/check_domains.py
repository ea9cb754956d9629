#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

from scan_shift import AND2, BUFFER, CLAMP, INVERTER, SEQUENTIAL, CheckError, read_config, read_design, trace_chain

REPEATER_KINDS = {'buffer', 'inverter'}


def isolation_source(module, bit):
    """the net behind the buffers that drive a clamp's enable"""
    for _ in range(64):
        driver = module.driver.get(bit)
        if driver is None or driver[0] is None:
            return bit, driver
        cell = driver[0]
        if not BUFFER.match(module.cell_type(cell)):
            return bit, driver
        bit = module.pin_bit(cell, 'A')
        if bit is None:
            return None, None
    return None, None


def check_clamps(design, partitions, partition_module, clamps):
    problems = []
    root = design.module(())
    outputs = [(port, len(bits)) for port, (direction, bits) in design.modules[partition_module].ports.items()
               if direction == 'output']
    enables = set()
    for instance in partitions:
        clamped = 0
        for port, width in outputs:
            for index in range(width):
                pin = f'{instance} {port}[{index}]' if width > 1 else f'{instance} {port}'
                bit = root.pin_bit(instance, port, index)
                if bit is None:
                    problems.append(f'{pin} is unconnected')
                    continue
                loads = root.loads.get(bit, [])
                if len(loads) != 1:
                    names = ', '.join(cell or f'port {name}' for cell, name, _ in loads[:4])
                    problems.append(f'{pin} drives {len(loads)} loads ({names}), not one clamp')
                    continue
                cell, load_pin, _ = loads[0]
                if cell is None:
                    problems.append(f'{pin} drives the port {load_pin} without a clamp')
                    continue
                type_name = root.cell_type(cell)
                if not (AND2.match(type_name) and fnmatchcase(cell, CLAMP) and load_pin == 'A'):
                    problems.append(f'{pin} drives {type_name} {cell} pin {load_pin}, not a clamp')
                    continue
                enable = root.pin_bit(cell, 'B')
                source, driver = isolation_source(root, enable) if enable is not None else (None, None)
                if driver is None or driver[0] is None or driver[0] in partitions:
                    problems.append(f'clamp {cell} has no isolation enable from a top cell')
                    continue
                enables.add(source)
                clamps[instance].append((cell, port == 'scan_out'))
                clamped += 1
        total = sum(width for _, width in outputs)
        print(f'{instance}: {clamped} of {total} output bits drive exactly one clamp')
    names = sorted(root.net_names.get(bit, str(bit)) for bit in enables)
    print(f'isolation enables behind the buffers: {", ".join(names) or "none"}')
    return problems


def reaches_port(module, bit, port):
    for _ in range(64):
        driver = module.driver.get(bit)
        if driver is None:
            return False
        cell, pin, _ = driver
        if cell is None:
            return pin == port
        if not BUFFER.match(module.cell_type(cell)):
            return False
        bit = module.pin_bit(cell, 'A')
    return False


class EnablePath:
    def __init__(self):
        self.register = None
        self.gate = None
        self.repeaters = []
        self.inversions = 0
        self.error = None


def trace_enable(module, bit):
    """the register behind a clamp enable, through repeaters and at most one test-mode gate"""
    path = EnablePath()
    seen = set()
    while bit is not None and bit not in seen:
        seen.add(bit)
        driver = module.driver.get(bit)
        if driver is None:
            path.error = 'come from an undriven net'
            return path
        cell, pin, _ = driver
        if cell is None:
            path.error = f'end at the port {pin}, not at a register'
            return path
        type_name = module.cell_type(cell)
        if BUFFER.match(type_name) or INVERTER.match(type_name):
            path.repeaters.append(cell)
            path.inversions += bool(INVERTER.match(type_name))
            bit = module.pin_bit(cell, 'A')
        elif AND2.match(type_name):
            if path.gate is not None:
                path.error = f'pass two gates, {path.gate} and {cell}'
                return path
            inputs = [name for name in ('A', 'B') if reaches_port(module, module.pin_bit(cell, name), 'test_mode')]
            if len(inputs) != 1:
                path.error = f'pass {type_name} {cell} with {len(inputs)} inputs buffered from test_mode, not one'
                return path
            path.gate = cell
            bit = module.pin_bit(cell, 'B' if inputs == ['A'] else 'A')
        elif SEQUENTIAL.match(type_name):
            path.register = cell
            path.inversions += pin == 'QN'
            return path
        else:
            path.error = f'end at {type_name} {cell}, not at a register'
            return path
    path.error = 'come from an unconnected pin or a loop'
    return path


def check_isolation(design, partitions, clamps):
    problems = []
    root = design.module(())
    paths = {}
    served = defaultdict(set)
    for instance in partitions:
        for cell, _ in clamps[instance]:
            path = trace_enable(root, root.pin_bit(cell, 'B'))
            paths[cell] = path
            for repeater in path.repeaters + ([path.gate] if path.gate else []):
                served[repeater].add(instance)

    for instance in partitions:
        link = int(instance[len('u_angle'):])
        expected = f'link[{link}].u_link.isolate_q'
        # a synthesis suffix such as $_SDFF_PN1_ may follow the register name
        named = re.compile(re.escape(expected) + r'(?!\w)')

        # register and gate of each clamp
        errors = defaultdict(list)
        registers = Counter()
        gates = Counter()
        direct = 0
        for cell, chain_output in clamps[instance]:
            path = paths[cell]
            if path.error:
                errors[path.error].append(cell)
                continue
            registers[path.register] += 1
            if chain_output and path.gate is None:
                errors['pass no test-mode gate'].append(cell)
            elif not chain_output and path.gate is not None:
                errors[f'pass the gate {path.gate}'].append(cell)
            elif chain_output:
                gates[path.gate] += 1
            else:
                direct += 1

        total = len(clamps[instance])
        for error, cells in errors.items():
            problems.append(f'{instance}: {len(cells)} clamp enables {error}, first {cells[0]}')
        if len(registers) > 1:
            problems.append(f'{instance}: clamp enables reach {len(registers)} registers, not one')
        for register, count in sorted(registers.items()):
            if not named.match(register):
                problems.append(f'{instance}: {count} of {total} clamp enables reach the register {register}, not {expected}')
        if len(gates) > 1:
            problems.append(f'{instance}: chain-output clamps pass {len(gates)} test-mode gates, not one')

        # cells shared with other links
        shared = defaultdict(list)
        for repeater in sorted({cell for clamp, _ in clamps[instance] for cell in paths[clamp].repeaters}):
            others = served[repeater] - {instance}
            if others:
                shared[tuple(sorted(others))].append(repeater)
        for gate in sorted(gates):
            others = served[gate] - {instance}
            if others:
                problems.append(f'{instance}: the test-mode gate {gate} also serves clamps of {", ".join(sorted(others))}')
        for others, cells in shared.items():
            problems.append(f'{instance}: {len(cells)} repeaters on its enables also serve clamps of {", ".join(others)}, '
                            f'first {cells[0]}')

        print(f'{instance}: {sum(registers.values())} of {total} clamp enables from {", ".join(sorted(registers)) or "no register"}, '
              f'{direct} without a gate and {sum(gates.values())} through {", ".join(sorted(gates)) or "no test-mode gate"}')

    # Every clamp enable is the inverse of its link's isolation register in the RTL, so all of them
    # have one polarity from their registers: an odd or an even number of inverters, counting a QN
    # output as one. Which of the two is right depends on whether synthesis stores the register
    # inverted; the power-cycle simulation of the final netlist checks that.
    polarity = {0: [], 1: []}
    for cell, path in sorted(paths.items()):
        if not path.error:
            polarity[path.inversions % 2].append(cell)
    if polarity[0] and polarity[1]:
        fewer = min(polarity.values(), key=len)
        problems.append(f'clamp enables of both polarities: {len(polarity[1])} inverted from their registers and '
                        f'{len(polarity[0])} not, first of the {len(fewer)} {fewer[0]}')
    print(f'clamp enables: {len(polarity[1])} inverted from their registers, {len(polarity[0])} not')
    return problems


UPF_COMMANDS = ('upf_version create_power_domain create_supply_port create_supply_net connect_supply_net '
                'set_domain_supply_net add_port_state create_pst add_pst_state')


def read_upf(path, work):
    """isolation strategies of a UPF file, read by tclsh with the other commands ignored"""
    driver = work / 'upf_read.tcl'
    driver.write_text(
        f'foreach command {{{UPF_COMMANDS}}} {{ proc $command args {{}} }}\n'
        'proc unknown args { error "unknown UPF command [lindex $args 0]" }\n'
        'proc set_isolation {name args} {\n'
        '    array set option {-isolation_signal {} -isolation_sense {} -instance {}}\n'
        '    array set option $args\n'
        '    puts "strategy $name $option(-isolation_signal) $option(-isolation_sense)"\n'
        '    foreach pair $option(-instance) { puts "clamp $name [lindex $pair 0] [lindex $pair 1]" }\n'
        '}\n'
        f'source {{{Path(path).resolve()}}}\n')
    result = subprocess.run(['tclsh', str(driver)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f'tclsh cannot read {path}: {result.stderr.strip()[:300]}')
    strategies = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'strategy':
            strategies[fields[1]] = {'signal': fields[2], 'sense': fields[3], 'clamps': []}
        elif len(fields) == 4 and fields[0] == 'clamp' and fields[1] in strategies:
            strategies[fields[1]]['clamps'].append((fields[2], fields[3]))
        else:
            raise CheckError(f'unparsed line from {path}: {line}')
    if not strategies:
        raise CheckError(f'{path} declares no isolation strategy')
    return strategies


def upf_pin_bit(root, pin):
    match = re.fullmatch(r'(\w+)/(\w+)(?:\[(\d+)\])?', pin)
    if not match:
        return None
    instance, port, index = match.groups()
    return root.pin_bit(instance, port, int(index) if index is not None else 0)


def check_upf(design, partitions, clamps, strategies):
    """each strategy covers the clamps of one partition and names the signal that enables them"""
    problems = []
    root = design.module(())
    owner = {cell: (instance, chain_output) for instance in partitions for cell, chain_output in clamps[instance]}
    covered = Counter()
    for name, strategy in sorted(strategies.items()):
        cells = []
        for path, pin in strategy['clamps']:
            cell = path.replace('/', '.')
            if cell not in owner:
                problems.append(f'UPF {name}: {path} is not a clamp of a partition output')
                continue
            bit = upf_pin_bit(root, pin)
            loads = root.loads.get(bit, []) if bit is not None else []
            if [load[0] for load in loads] != [cell]:
                problems.append(f'UPF {name}: {path} is not the clamp of {pin}')
            covered[cell] += 1
            cells.append(cell)
        if not cells:
            problems.append(f'UPF {name}: no clamp of the netlist')
            continue
        instances = sorted({owner[cell][0] for cell in cells})
        functional = [cell for cell in cells if not owner[cell][1]]
        chain = [cell for cell in cells if owner[cell][1]]
        if len(instances) > 1 or (functional and chain):
            problems.append(f'UPF {name}: one strategy for the clamps of {", ".join(instances)}'
                            f'{", chain and functional outputs together" if functional and chain else ""}')
        signal = strategy['signal'].replace('/', '.')
        if functional:
            registers = sorted({str(trace_enable(root, root.pin_bit(cell, 'B')).register) for cell in functional})
            named = re.compile(re.escape(signal) + r'(?!\w)')
            if len(registers) != 1 or not named.match(registers[0]) or strategy['sense'] != 'high':
                problems.append(f'UPF {name}: isolation signal {strategy["signal"]} sense {strategy["sense"]}, '
                                f'but its functional clamps are enabled from {", ".join(registers)}')
        if chain:
            # a chain clamp is enabled by its clamp instance's enable pin, high while the output passes
            expected = sorted({cell.rsplit('.g_bit[', 1)[0] + '.enable' for cell in chain})
            if expected != [signal] or strategy['sense'] != 'low':
                problems.append(f'UPF {name}: isolation signal {strategy["signal"]} sense {strategy["sense"]}, '
                                f'not {" or ".join(expected)} sense low')
        print(f'UPF {name}: {len(cells)} clamps of {", ".join(instances)}, isolation signal {strategy["signal"]} '
              f'sense {strategy["sense"]}')
    missing = sorted(cell for cell in owner if covered[cell] == 0)
    doubled = sorted(cell for cell, count in covered.items() if count > 1)
    if missing:
        problems.append(f'UPF: {len(missing)} clamps in no strategy, first {missing[0]}')
    if doubled:
        problems.append(f'UPF: {len(doubled)} clamps in more than one strategy, first {doubled[0]}')
    return problems


def check_chains(design, partitions, partition_module, top_chains):
    problems = []
    root = design.module(())
    width = len(design.modules[partition_module].ports['scan_in'][1])
    count = len(root.ports['scan_in'][1])
    if len(partitions) * width + len(top_chains) != count:
        problems.append(f'{count} scan_in bits, but {len(partitions)} partitions of {width} chains '
                        f'and {len(top_chains)} top chains')
    print(f'{"chain":>5}  {"level":<9} {"entry":<20} {"top flops":>9} {"repeaters":>9} {"clamps":>6}')
    for index in range(count):
        chain = trace_chain(design, index, clamps=True, blocks={partition_module})
        if chain.error:
            problems.append(f'chain {index}: {chain.error}')
            continue
        kinds = [step.kind for step in chain.steps if step.kind != 'port']
        blocks = [step for step in chain.steps if step.kind == 'block']
        clamps = [step for step in chain.steps if step.kind == 'clamp']
        gates = [step for step in chain.steps if step.kind == 'gate']
        others = sorted({kind for kind in kinds} - REPEATER_KINDS - {'block', 'clamp', 'flop', 'gate'})
        if others:
            problems.append(f'chain {index}: passes {", ".join(others)} steps')
        if index in top_chains:
            if blocks:
                problems.append(f'chain {index}: top chain enters ' + ', '.join(
                    f'{step.name[0]} scan_in[{step.name[1]}]' for step in blocks))
            if clamps:
                problems.append(f'chain {index}: top chain passes the clamp {clamps[0].name}')
            if len(gates) != 1 or 'flop' in kinds[kinds.index('gate'):]:
                problems.append(f'chain {index}: top chain has {len(gates)} test-mode gates, not one after its last flop')
            if not chain.flops:
                problems.append(f'chain {index}: top chain holds no scan flop')
            repeaters = sum(kind in REPEATER_KINDS for kind in kinds)
            print(f'{index:>5}  {"top":<9} {f"scan_in[{index}]":<20} {len(chain.flops):>9} {repeaters:>9} {len(clamps):>6}')
            continue

        expected = (partitions[index // width] if index // width < len(partitions) else None, index % width)
        if [step.name for step in blocks] != [expected]:
            entered = ', '.join(f'{cell} scan_in[{port}]' for cell, port in (step.name for step in blocks)) or 'no partition'
            problems.append(f'chain {index}: enters {entered}, not {expected[0]} scan_in[{expected[1]}]')
            continue
        split = kinds.index('block')
        before, after = kinds[:split], kinds[split + 1:]
        for flop in chain.flops:
            problems.append(f'chain {index}: top flop {flop[1]} on a partition chain')
        if gates:
            problems.append(f'chain {index}: partition chain passes the test-mode gate {gates[0].name}')
        if before.count('clamp'):
            problems.append(f'chain {index}: clamp ahead of {expected[0]}')
        if after.count('clamp') != 1:
            problems.append(f'chain {index}: {after.count("clamp")} clamps after {expected[0]} scan_out[{expected[1]}], not one')
        entry = f'{expected[0]} scan_in[{expected[1]}]'
        repeaters = sum(kind in REPEATER_KINDS for kind in kinds)
        print(f'{index:>5}  {"partition":<9} {entry:<20} {len(chain.flops):>9} {repeaters:>9} {len(clamps):>6}')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='structural Verilog of the top')
    parser.add_argument('--partition', action='append', default=[],
                        help='Verilog that declares the partition module, read for its ports only')
    parser.add_argument('--partition-module', default='doa_angle')
    parser.add_argument('--top', default='doa_top')
    parser.add_argument('--config', required=True, help="the top's flow config.mk with SCAN_CHAINS")
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--upf', help='power intent whose isolation strategies must match the clamps')
    parser.add_argument('--expect-fail', action='store_true', help='pass only when a domain rule fails')
    args = parser.parse_args()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in [args.netlist] + args.partition + ([args.upf] if args.upf else []):
            if not Path(path).is_file():
                raise CheckError(f'missing input {path}')
        design_name, chains = read_config(args.config)
        if design_name != args.top:
            raise CheckError(f'{args.config} is for {design_name}, not {args.top}')
        top_chains = {index for ports in chains.values() for index in ports}
        print(f'reading {args.netlist}')
        design = read_design([args.netlist], args.top, args.work, blackboxes=args.partition)
        partition = design.modules.get(args.partition_module)
        if partition is None or not partition.blackbox:
            raise CheckError(f'{args.partition_module} is not declared as a black box; give --partition')
        for port in ('scan_in', 'scan_out'):
            if port not in partition.ports or port not in design.module(()).ports:
                raise CheckError(f'{args.partition_module} or {args.top} has no {port} port')
        root = design.module(())
        partitions = sorted(cell for cell, value in root.cells.items() if value['type'] == args.partition_module)
        if not partitions:
            raise CheckError(f'{args.top} holds no {args.partition_module}')
        if any(not re.fullmatch(r'u_angle\d+', name) for name in partitions):
            raise CheckError(f'unexpected partition instance names {partitions}')
        print(f'partitions: {", ".join(partitions)}')

        clamps = defaultdict(list)
        problems = check_clamps(design, partitions, args.partition_module, clamps)
        problems += check_isolation(design, partitions, clamps)
        problems += check_chains(design, partitions, args.partition_module, top_chains)
        if args.upf:
            problems += check_upf(design, partitions, clamps, read_upf(args.upf, args.work))
    except (OSError, ValueError, KeyError, IndexError, CheckError) as error:
        print(f'error: {error}')
        print('check_domains: FAIL')
        return 1

    for problem in problems[:40]:
        print(f'FAIL {problem}')
    if len(problems) > 40:
        print(f'and {len(problems) - 40} more')
    passed = not problems
    if args.expect_fail:
        print('a domain rule fails, as expected for this input' if problems else 'every rule holds, but this input should fail')
        passed = not passed
    print(f'check_domains: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
