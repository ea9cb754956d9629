#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, cell_models, read_design  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = 4
LINK_OUTPUTS = 69
SCAN_OUTPUTS = 4
LINK_BITS = LINK_OUTPUTS + SCAN_OUTPUTS

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$')
BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$')
INVERTER = re.compile(r'^INV\w*_ASAP7_75t_(R|L|SL)$')
AND2 = re.compile(r'^AND2x\w*_ASAP7_75t_(R|L|SL)$')
CLAMP = re.compile(r'^link\[(\d)\]\.u_link\.(u_clamp|u_scan_clamp)\.g_bit\[(\d+)\]\.u_and$')
SEQUENCER_ISOLATE = re.compile(r'^u_sequencer\.isolate_reg(\$\w*)?$')
MACRO = re.compile(r'^fake(ram|regfile)\w*$')


def reference(*parts):
    # an escaped identifier ends at white space, so the space stays ahead of the next dot
    return '.'.join(part if re.fullmatch(r'[A-Za-z_]\w*', part) else f'\\{part} ' for part in parts)


def output_pin(module, cell):
    pins = [pin for pin, direction in module.cells[cell]['port_directions'].items() if direction == 'output']
    if len(pins) != 1 or pins[0] not in ('Q', 'QN'):
        raise CheckError(f'flop {cell} of {module.name} has outputs {pins}, expected Q or QN')
    return pins[0]


def model_ports():
    # read data output and depth of every macro model
    models = {}
    for path in sorted((ROOT / 'rtl/models').glob('*.sv')):
        text = path.read_text()
        name = re.search(r'^module\s+(\w+)', text, flags=re.M)
        output = re.search(r'output\s+logic\s+\[\d+:0\]\s+(\w+)', text)
        memory = re.search(r'logic\s+\[\d+:0\]\s+memory\s*\[(\d+)\]', text)
        if not (name and output and memory):
            raise CheckError(f'{path.relative_to(ROOT)}: no module, read data output or memory array found')
        models[name.group(1)] = (output.group(1), int(memory.group(1)))
    return models


def through_repeaters(module, bit, what):
    """driver of a net behind buffers and inverters, with the number of inversions"""
    parity = 0
    for _ in range(64):
        driver = module.driver.get(bit)
        if driver is None or driver[0] is None:
            return driver, parity
        cell = driver[0]
        kind = module.cell_type(cell)
        if BUFFER.match(kind) or INVERTER.match(kind):
            parity ^= bool(INVERTER.match(kind))
            bit = module.pin_bit(cell, 'A')
            if bit is None:
                raise CheckError(f'{what} passes {cell}, whose input is a constant')
            continue
        return driver, parity
    raise CheckError(f'{what} passes more than 64 repeaters')


def repeated_loads(module, bit):
    """flop D pins reached from a net through buffers alone"""
    found = []
    nets = [bit]
    while nets:
        for cell, pin, _ in module.loads.get(nets.pop(), ()):
            if cell is None:
                continue
            kind = module.cell_type(cell)
            if SEQUENTIAL.match(kind) and pin == 'D':
                found.append(cell)
            elif BUFFER.match(kind) and pin == 'A':
                nets.append(module.pin_bit(cell, 'Y'))
    return found


# top
def top_lists(top, angle):
    partitions = sorted(cell for cell in top.cells if top.cell_type(cell) == 'doa_angle')
    expected = [f'u_angle{p}' for p in range(PARTITIONS)]
    if partitions != expected:
        raise CheckError(f'top partitions {" ".join(partitions) or "none"}, expected {" ".join(expected)}')

    pin_of_bit = {}
    for p, name in enumerate(expected):
        for port, bits in top.cells[name]['connections'].items():
            direction, inner = angle.ports[port]
            if direction != 'output':
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    pin_of_bit[bit] = (p, port, index, len(inner) > 1)

    clamps = [[None] * LINK_BITS for _ in range(PARTITIONS)]
    enables = [set() for _ in range(PARTITIONS)]
    for cell in top.cells:
        match = CLAMP.match(cell)
        if not match:
            continue
        kind = top.cell_type(cell)
        if not AND2.match(kind):
            raise CheckError(f'clamp {cell} is a {kind}, not an AND2 cell')
        p, group, index = int(match.group(1)), match.group(2), int(match.group(3))
        slot = index if group == 'u_clamp' else LINK_OUTPUTS + index
        limit = LINK_OUTPUTS if group == 'u_clamp' else SCAN_OUTPUTS
        if p >= PARTITIONS or index >= limit or clamps[p][slot] is not None:
            raise CheckError(f'clamp {cell} is outside the {LINK_OUTPUTS} + {SCAN_OUTPUTS} bits of a link or repeated')
        driver, _ = through_repeaters(top, top.pin_bit(cell, 'A'), f'the input of clamp {cell}')
        source = None if driver is None else top.cells.get(driver[0], {}).get('connections', {}).get(driver[1])
        pin = pin_of_bit.get(source[driver[2]]) if source else None
        if pin is None or pin[0] != p:
            raise CheckError(f'clamp {cell} input A does not come from a pin of u_angle{p}')
        clamps[p][slot] = (cell, *pin[1:], top.pin_bit(cell, 'Y'))
        if group == 'u_clamp':
            flop, parity = through_repeaters(top, top.pin_bit(cell, 'B'), f'the enable of clamp {cell}')
            if flop is None or flop[0] is None or not SEQUENTIAL.match(top.cell_type(flop[0])):
                raise CheckError(f'the enable of clamp {cell} does not come from a flop')
            enables[p].add((flop[0], flop[1], parity))
    for p in range(PARTITIONS):
        missing = [slot for slot, clamp in enumerate(clamps[p]) if clamp is None]
        if missing:
            raise CheckError(f'link {p} has no clamp for bits {missing[:8]}')
        if len(enables[p]) != 1:
            raise CheckError(f'the clamps of link {p} take their enable from {len(enables[p])} flops, expected one')

    flops = sorted(cell for cell in top.cells if SEQUENTIAL.match(top.cell_type(cell)))
    for cell in flops:
        if top.pin_bit(cell, 'D') is None:
            raise CheckError(f'top flop {cell} has a constant or no D input')
    sequencer = [cell for cell in flops if SEQUENCER_ISOLATE.match(cell)]
    if len(sequencer) != 1:
        raise CheckError(f'{len(sequencer)} flops match the sequencer isolation register, expected one')

    capture = {}
    for p in range(PARTITIONS):
        for slot, clamp in enumerate(clamps[p]):
            for flop in repeated_loads(top, clamp[4]):
                capture[flop] = LINK_BITS * p + slot
    return clamps, [enables[p].pop() for p in range(PARTITIONS)], flops, sequencer[0], capture


# partition
def angle_lists(angle, models):
    flops = sorted(cell for cell in angle.cells if SEQUENTIAL.match(angle.cell_type(cell)))
    macros = []
    for cell in sorted(angle.cells):
        kind = angle.cell_type(cell)
        if MACRO.match(kind):
            if kind not in models:
                raise CheckError(f'partition macro {cell} is a {kind}, which has no model in rtl/models')
            macros.append((cell, kind))
    outputs = sorted((port, len(bits)) for port, (direction, bits) in angle.ports.items() if direction == 'output')
    if not flops or not macros or not outputs:
        raise CheckError(f'partition netlist has {len(flops)} flops, {len(macros)} macros, {len(outputs)} outputs')
    pin_flops = set()
    for port, _ in outputs:
        for bit in angle.ports[port][1]:
            if isinstance(bit, str):
                continue
            driver, _ = through_repeaters(angle, bit, f'partition output {port}')
            if driver is not None and driver[0] is not None and SEQUENTIAL.match(angle.cell_type(driver[0])):
                pin_flops.add(driver[0])
    return flops, macros, outputs, pin_flops


def write_lists(path, top, angle, models):
    clamps, enable_flops, top_flops, sequencer, capture = top_lists(top, angle)
    angle_flops, macros, outputs, pin_flops = angle_lists(angle, models)
    output_bits = sum(width for _, width in outputs)
    if output_bits != LINK_BITS:
        raise CheckError(f'partition has {output_bits} output bits, a link clamps {LINK_BITS}')
    clamp_total = PARTITIONS * LINK_BITS

    lines = ['// generated by scripts/power_cycle_lists.py from the top and partition netlists', '',
             f'localparam int TOP_FLOPS = {len(top_flops)};',
             f'localparam int ANGLE_FLOPS = {len(angle_flops)};',
             f'localparam int ANGLE_MACROS = {len(macros)};',
             f'localparam int ANGLE_PIN_FLOPS = {len(pin_flops)};',
             f'localparam int CLAMPS = {clamp_total};', '']

    # clamps and the pins behind them, bit 73p + k
    outputs_list = []
    pins_list = []
    names = []
    for p in range(PARTITIONS):
        for cell, port, bit, vector, _ in clamps[p]:
            pin = f'{port}[{bit}]' if vector else port
            outputs_list.append(f'dut.{reference(cell)}.Y')
            pins_list.append(f'dut.u_angle{p}.{pin}')
            names.append(f'u_angle{p}.{pin}')
    lines.append('wire [CLAMPS-1:0] clamp_outputs = {' + ',\n    '.join(reversed(outputs_list)) + '};')
    lines.append('wire [CLAMPS-1:0] partition_pins = {' + ',\n    '.join(reversed(pins_list)) + '};')
    lines.append('string pin_names [CLAMPS];')
    lines.append('initial begin')
    lines += [f'  pin_names[{i}] = "{name}";' for i, name in enumerate(names)]
    lines += ['end', '']

    # a clamp whose enable is tied high passes its input. the force of Y follows
    # it without touching the enable net that the other clamps share.
    lines.append('task automatic open_clamp(input int index);')
    lines.append('  case (index)')
    for i, target in enumerate(outputs_list):
        lines.append(f'    {i}: force {target} = {target[:-2]}.A;')
    lines += ['  endcase', 'endtask', '']

    # isolation
    pin = output_pin(top, sequencer)
    lines.append(f'wire sequencer_isolate = {"!" if pin == "QN" else ""}dut.{reference(sequencer)}.{pin};')
    for action in ('force', 'release'):
        lines.append(f'task automatic {"release_isolation_early" if action == "force" else "restore_isolation"}();')
        for cell, pin, parity in sorted(set(enable_flops)):
            target = f'dut.{reference(cell)}.{pin}'
            lines.append(f"  force {target} = 1'b{1 ^ parity};" if action == 'force' else f'  release {target};')
        lines += ['endtask', '']

    # partition state while the rail is off
    for p in range(PARTITIONS):
        instance = f'dut.u_angle{p}'
        lines.append(f'task automatic force_angle{p}();')
        for cell in angle_flops:
            lines.append(f"  force {instance}.{reference(cell)}.{output_pin(angle, cell)} = 1'bx;")
        for cell, kind in macros:
            lines.append(f"  force {instance}.{reference(cell)}.{models[kind][0]} = 'x;")
            lines.append(f"  for (int i = 0; i < {models[kind][1]}; i++) {instance}.{reference(cell)}.memory[i] = 'x;")
        for port, _ in outputs:
            lines.append(f"  force {instance}.{port} = 'x;")
        lines += ['endtask', '']

    # flops come up with a random value, except the output registers, which take
    # x at the first clock edge. an x start of every flop never clears, because
    # reconvergent logic in the lanes' accumulators keeps it alive although the
    # RTL selects 0 there.
    draw = random.Random(7)
    for p in range(PARTITIONS):
        instance = f'dut.u_angle{p}'
        lines.append(f'task automatic wake_angle{p}();')
        for cell in angle_flops:
            lines.append(f"  force {instance}.{reference(cell)}.{output_pin(angle, cell)} = 1'b{draw.randint(0, 1)};")
            if cell in pin_flops:
                lines.append(f"  force {instance}.{reference(cell)}.D = 1'bx;")
        lines += ['endtask', '']

        lines.append(f'task automatic release_angle{p}();')
        for cell in angle_flops:
            lines.append(f'  release {instance}.{reference(cell)}.{output_pin(angle, cell)};')
            if cell in pin_flops:
                lines.append(f'  release {instance}.{reference(cell)}.D;')
        for cell, kind in macros:
            lines.append(f'  release {instance}.{reference(cell)}.{models[kind][0]};')
        for port, _ in outputs:
            lines.append(f'  release {instance}.{port};')
        lines += ['endtask', '']

    # tables written straight into the macros ahead of the first frames
    cosine = [cell for cell in top.cells if MACRO.match(top.cell_type(cell)) and '.u_cosine.' in cell]
    weights = [cell for cell, _ in macros if cell.startswith('u_weights.')]
    if len(cosine) != 1 or len(weights) != 1:
        raise CheckError(f'{len(cosine)} cosine macros in the top and {len(weights)} weight macros in the partition, '
                         'expected one each')
    lines.append('task automatic preload_tables();')
    lines.append('  for (int i = 0; i < 256; i++) begin')
    lines.append(f'    dut.{reference(cosine[0])}.memory[i] = cosine[i];')
    for p in range(PARTITIONS):
        lines.append(f'    dut.u_angle{p}.{reference(weights[0])}.memory[i] = weights[256 * {p} + i];')
    lines += ['  end', 'endtask', '']

    lines.append('task automatic clear_top_memories();')
    for cell in sorted(cell for cell in top.cells if MACRO.match(top.cell_type(cell))):
        kind = top.cell_type(cell)
        if kind not in models:
            raise CheckError(f'top macro {cell} is a {kind}, which has no model in rtl/models')
        lines.append(f"  for (int i = 0; i < {models[kind][1]}; i++) dut.{reference(cell)}.memory[i] = '0;")
    lines += ['endtask', '']

    # top flops
    lines.append('string top_flop_names [TOP_FLOPS];')
    lines.append('int top_flop_capture [TOP_FLOPS];')
    lines.append('initial begin')
    for i, cell in enumerate(top_flops):
        lines.append(f'  top_flop_names[{i}] = "{cell}";')
        if cell in capture:
            lines.append(f'  top_flop_capture[{i}] = {capture[cell]};')
        else:
            lines.append(f'  top_flop_capture[{i}] = -1;')
    lines += ['end', '']
    lines.append('function automatic void sample_top_inputs();')
    for i, cell in enumerate(top_flops):
        lines.append(f'  top_input_known[{i}] = !$isunknown(dut.{reference(cell)}.D);')
    lines += ['endfunction', '']
    outputs_of = {cell: f'dut.{reference(cell)}.{output_pin(top, cell)}' for cell in top_flops}
    for i, cell in enumerate(top_flops):
        lines.append(f'always @({outputs_of[cell]}) top_flop_changed({i}, {outputs_of[cell]});')
    lines.append('function automatic logic top_flop_output(input int i);')
    lines.append('  case (i)')
    for i, cell in enumerate(top_flops):
        lines.append(f'    {i}: return {outputs_of[cell]};')
    lines += ["    default: return 'x;", '  endcase', 'endfunction', '']

    Path(path).write_text('\n'.join(lines) + '\n')
    print(f'top: {len(top_flops)} flops watched, {len(capture)} of them capture a clamp output, '
          f'{clamp_total} clamps, sequencer isolation {sequencer}')
    print(f'partition: {len(angle_flops)} flops ({len(pin_flops)} of them drive outputs), {len(macros)} macros '
          f'and {output_bits} output bits forced in each of {PARTITIONS} copies')
    for cell in sorted({cell for cell, _, _ in enable_flops}):
        links = [str(p) for p, (source, _, _) in enumerate(enable_flops) if source == cell]
        print(f'isolation enable of link {" ".join(links)}: {cell}')


def main():
    parser = argparse.ArgumentParser(description='force and watch lists of the power-cycle testbench')
    parser.add_argument('--top', required=True, help='top netlist')
    parser.add_argument('--angle', required=True, help='partition netlist')
    parser.add_argument('--work', required=True, type=Path, help='folder for the include file and the cell models')
    args = parser.parse_args()
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        for path in (args.top, args.angle):
            if not Path(path).is_file():
                raise CheckError(f'missing netlist {path}')
        design = read_design([args.top, args.angle], 'doa_top', args.work)
        if 'doa_angle' not in design.modules:
            raise CheckError(f'{args.angle} holds no module doa_angle')
        write_lists(args.work / 'power_cycle_lists.svh', design.modules['doa_top'], design.modules['doa_angle'],
                    model_ports())
        # Every flop starts at 0, so that the only unknowns are those that the
        # bench forces into the partitions. Started from x, an unreset register of
        # the top (u_detect.level_half_reg) made the CFAR's operands unknown in
        # run top-o's netlists before the power cycle began, through logic that a
        # two-state run from any start shows to be don't-care.
        cell_models(args.work, zero_start=True)
    except (OSError, CheckError) as error:
        print(f'error: {error}')
        print('power_cycle_lists: FAIL')
        return 1
    print('power_cycle_lists: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
