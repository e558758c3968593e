#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist: a pattern is flushed through every chain and each
scan output is compared with the chain's length and inversion parity."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY_FAMILIES = ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE')
PREFIX_CYCLES = 64
PULSE_START = 96
PULSE_STEP = 5
TAIL_CYCLES = 16


def fail(message):
    print(f'scan shift: {message}')
    sys.exit(1)


def read_chains(path):
    """Chain number to its input port, output port and flops in shift order."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            fail(f'{path}:{number}: expected three fields')
        chain = chains.setdefault(int(words[0]), {'input': None, 'output': None, 'flops': []})
        if words[1] == 'scan_in':
            chain['input'] = words[2]
        elif words[1] == 'scan_out':
            chain['output'] = words[2]
        elif int(words[1]) != len(chain['flops']):
            fail(f'{path}:{number}: position {words[1]} out of order')
        else:
            chain['flops'].append(words[2])
    for index, chain in chains.items():
        if not chain['input'] or not chain['output']:
            fail(f'{path}: chain {index} has no scan_in or scan_out port')
    return chains


def read_shift_sdc(path):
    """Clock periods in ns and the ports held by case analysis."""
    clocks = {}
    held = {}
    for line in open(path):
        found = re.match(r'\s*create_clock\s.*-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]', line)
        if found:
            clocks[found.group(2)] = float(found.group(1)) / 1000
        found = re.match(r'\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]', line)
        if found:
            held[found.group(2)] = int(found.group(1))
    if not clocks:
        fail(f'{path} defines no clock')
    if len(set(clocks.values())) != 1:
        fail(f'{path}: the clocks must share one period in shift')
    return clocks, held


def module_ports(text, name):
    """Ports of one module in a netlist: name to (direction, width)."""
    start = re.search(r'^module\s+' + re.escape(name) + r'\s*\(', text, re.M)
    if not start:
        return None
    end = text.index('endmodule', start.end())
    ports = {}
    for found in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', text[start.end():end], re.M):
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
        ports[found.group(4)] = (found.group(1), width)
    return ports


def cell_models(liberty_dir, work):
    """Verilog models of the standard cells, made by Yosys from the typical Liberty files."""
    libraries = []
    for family in LIBRARY_FAMILIES:
        libraries += sorted(glob.glob(os.path.join(liberty_dir, f'asap7sc7p5t_{family}_*VT_TT_*.lib')))
    if len(libraries) != 3 * len(LIBRARY_FAMILIES):
        fail(f'expected {3 * len(LIBRARY_FAMILIES)} typical Liberty files in {liberty_dir}, found {len(libraries)}')
    models = os.path.join(work, 'cells.v')
    script = '; '.join(f'read_liberty -ignore_miss_func {library}' for library in libraries)
    result = subprocess.run(['yosys', '-q', '-p', f'{script}; write_verilog -noattr {models}'],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f'yosys could not read the cell libraries:\n{result.stderr}')
    return models


def gate_models(netlists, work):
    """The clock-gate model, and a copy of it under the name of every other clock gate the netlists use.

    The gate sizes and threshold flavours differ only in drive, which the shift simulation ignores.
    """
    template = os.path.join(ROOT, 'tests/models/ICGx1_ASAP7_75t_R.sv')
    text = open(template).read()
    used = set()
    for path in netlists:
        used.update(re.findall(r'^\s*(ICGx\w+_ASAP7_75t_(?:L|R|SL))\s', open(path).read(), re.M))
    used.discard('ICGx1_ASAP7_75t_R')
    if not used:
        return [template]
    path = os.path.join(work, 'gates.sv')
    with open(path, 'w') as out:
        for master in sorted(used):
            out.write(re.sub(r'\bICGx1_ASAP7_75t_R\b', master, text) + '\n')
    return [template, path]


def distinct_names(netlists, work):
    """Copies of the netlists in which no cell shares its name with a net.

    The top's clock trunk names each buffer after its output net, which Verilator rejects. Only those
    cells are renamed, and no chain flop is among them.
    """
    copies = []
    for index, path in enumerate(netlists):
        text = open(path).read()
        nets = set(re.findall(r'^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;', text, re.M))
        clashes = set()

        def rename(found):
            indent, master, name = found.groups()
            if name in nets and master not in ('module', 'input', 'output', 'wire', 'assign'):
                clashes.add(name)
                return f'{indent}{master} {name}_cell ('
            return found.group(0)

        text = re.sub(r'^(\s*)(\w+)\s+(\\\S+|\w+)\s*\(', rename, text, flags=re.M)
        if not clashes:
            copies.append(path)
            continue
        copy = os.path.join(work, f'netlist{index}.v')
        with open(copy, 'w') as out:
            out.write(text)
        copies.append(copy)
    return copies


def stubs(sources, netlists, work):
    """Empty modules for physical cells that have no pins in the netlist, such as tap cells."""
    defined = set()
    used = {}
    for path in sources:
        defined.update(re.findall(r'^\s*module\s+(\\\S+|\w+)', open(path).read(), re.M))
    for path in netlists:
        text = open(path).read()
        for master, connected in re.findall(r'^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*(\S)', text, re.M):
            if master not in ('module', 'input', 'output', 'wire', 'assign'):
                used.setdefault(master, set()).add(connected != ')')
    missing = sorted(master for master in used if master not in defined)
    connected = [master for master in missing if True in used[master]]
    if connected:
        fail(f'no model for {", ".join(connected)}')
    path = os.path.join(work, 'stubs.v')
    with open(path, 'w') as out:
        for master in missing:
            out.write(f'module {master};\nendmodule\n')
    return path


def patterns(chains, width, cycles):
    """Per scan input bit: 0011 repeated in a phase of its own, then a single 1 at a place of its own."""
    bits = {}
    for index, chain in chains.items():
        bit = port_bit(chain['input'])
        pulse = PULSE_START + PULSE_STEP * bit
        bits[bit] = [((t + bit) >> 1) & 1 if t < PREFIX_CYCLES else int(t == pulse) for t in range(cycles)]
    words = []
    for t in range(cycles):
        words.append(''.join(str(bits[bit][t]) if bit in bits else '0' for bit in reversed(range(width))))
    return bits, words


def port_bit(name):
    found = re.fullmatch(r'\w+\[(\d+)\]', name)
    return int(found.group(1)) if found else 0


def testbench(top, ports, clocks, held, cycles, work):
    period = next(iter(clocks.values()))
    lines = ['module scan_shift_tb;', '  logic clock = 0;', f'  logic [{ports["scan_in"][1] - 1}:0] scan_in;',
             f'  wire [{ports["scan_out"][1] - 1}:0] scan_out;',
             f'  logic [{ports["scan_in"][1] - 1}:0] pattern [{cycles}];', '  integer log;', '',
             f'  always #{period / 2} clock = ~clock;', '', f'  {top} dut (']
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            connections.append(f'    .{name}(clock)')
        elif name in ('scan_in', 'scan_out'):
            connections.append(f'    .{name}({name})')
        elif name in held:
            value = (1 << width) - 1 if held[name] else 0
            connections.append(f"    .{name}({width}'d{value})")
        elif direction == 'input':
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f'    .{name}()')
    lines += [',\n'.join(connections), '  );', '',
              '  initial begin',
              '    $readmemb("pattern.mem", pattern);',
              '    log = $fopen("scan_out.txt", "w");',
              '    scan_in = pattern[0];',
              f'    for (int t = 0; t < {cycles}; t++) begin',
              '      @(posedge clock);',
              '      @(negedge clock);',
              '      $fdisplay(log, "%b", scan_out);',
              f'      if (t + 1 < {cycles}) scan_in = pattern[t + 1];',
              '    end',
              '    $fclose(log);',
              '    $finish;',
              '  end', '', 'endmodule', '']
    path = os.path.join(work, 'scan_shift_tb.sv')
    with open(path, 'w') as out:
        out.write('\n'.join(lines))
    return path


def measured_length(sent, seen, cycles):
    """The delay at which the output repeats the input, with the inversion of that many flops."""
    for delay in range(1, cycles - PULSE_START):
        parity = delay & 1
        if all(seen[t] == sent[t - delay + 1] ^ parity for t in range(delay - 1, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True, help='module under test')
    parser.add_argument('--netlist', action='append', required=True, help='gate-level netlist, repeated for blocks')
    parser.add_argument('--chains', required=True, help='scan_chains.txt of the stitched level')
    parser.add_argument('--sdc', required=True, help='shift constraints, for the clocks and held ports')
    parser.add_argument('--enable', required=True, help='scan enable port, high for the whole simulation')
    parser.add_argument('--liberty', default=os.path.join(ROOT, 'build/flow/liberty'))
    parser.add_argument('--work', required=True)
    args = parser.parse_args()

    for path in args.netlist + [args.chains, args.sdc]:
        if not os.path.isfile(path):
            fail(f'missing {path}')
    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    clocks, held = read_shift_sdc(args.sdc)
    if held.get(args.enable, 1) != 1:
        fail(f'{args.sdc} holds {args.enable} low')
    held[args.enable] = 1
    ports = module_ports(open(args.netlist[0]).read(), args.top)
    if ports is None:
        fail(f'{args.netlist[0]} has no module {args.top}')
    for name in ('scan_in', 'scan_out', *clocks, *held):
        if name not in ports:
            fail(f'{args.top} has no port {name}')

    # every scan output is a chain of the file
    width = ports['scan_out'][1]
    outputs = sorted(port_bit(chain['output']) for chain in chains.values())
    if outputs != list(range(width)):
        fail(f'{args.chains} lists scan outputs {outputs}, the netlist has {width}')

    longest = max(len(chain['flops']) for chain in chains.values())
    cycles = longest + PULSE_START + PULSE_STEP * ports['scan_in'][1] + TAIL_CYCLES
    sent, words = patterns(chains, ports['scan_in'][1], cycles)
    with open(os.path.join(args.work, 'pattern.mem'), 'w') as out:
        out.write('\n'.join(words) + '\n')

    # models, testbench and build
    sources = [cell_models(args.liberty, args.work), *gate_models(args.netlist, args.work)]
    sources += sorted(glob.glob(os.path.join(ROOT, 'macros/*.sv'))) + distinct_names(args.netlist, args.work)
    sources += [stubs(sources, args.netlist, args.work), testbench(args.top, ports, clocks, held, cycles, args.work)]
    started = time.time()
    build = subprocess.run(['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                            '--timescale', '1ns/1ps', '--top-module', 'scan_shift_tb', '--Mdir', 'obj',
                            '-o', 'scan_shift_tb', *[os.path.abspath(path) for path in sources]],
                           cwd=args.work, capture_output=True, text=True)
    built = time.time()
    with open(os.path.join(args.work, 'build.log'), 'w') as out:
        out.write(build.stdout + build.stderr)
    if build.returncode:
        fail('verilator build failed:\n' + '\n'.join(build.stderr.splitlines()[:20]))
    run = subprocess.run([os.path.join('obj', 'scan_shift_tb')], cwd=args.work, capture_output=True, text=True)
    finished = time.time()
    if run.returncode:
        fail(f'simulation failed:\n{run.stdout}{run.stderr}')
    rows = [line.strip() for line in open(os.path.join(args.work, 'scan_out.txt')) if line.strip()]
    if len(rows) != cycles:
        fail(f'simulation wrote {len(rows)} of {cycles} cycles')

    # compare every output bit with its chain
    failures = 0
    print(f'{args.top}: {len(chains)} chains, {cycles} shift cycles, '
          f'build {built - started:.0f} s, run {finished - built:.1f} s')
    print(f'{"chain":>5} {"input":>12} {"output":>12} {"length":>7} {"measured":>8}  result')
    for index in sorted(chains):
        chain = chains[index]
        length = len(chain['flops'])
        bit_out = port_bit(chain['output'])
        seen = [int(row[width - 1 - bit_out]) if row[width - 1 - bit_out] in '01' else 2 for row in rows]
        source = sent[port_bit(chain['input'])]
        parity = length & 1
        good = length > 0 and all(seen[t] == source[t - length + 1] ^ parity for t in range(length - 1, cycles))
        measured = length if good else measured_length(source, seen, cycles)
        failures += not good
        print(f'{index:>5} {chain["input"]:>12} {chain["output"]:>12} {length:>7} '
              f'{measured if measured is not None else "none":>8}  {"pass" if good else "FAIL"}')
    print(f'{args.top}: {len(chains) - failures} chains pass, {failures} fail')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
