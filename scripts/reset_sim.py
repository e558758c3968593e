#!/usr/bin/env python3
"""Four-state reset simulation of leoben_arn in Icarus: no control output may be X or Z after reset."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / 'tests/reset/leoben_arn_reset_tb.sv'
TOP_RTL = ROOT / 'rtl/leoben_arn.sv'


class InputError(Exception):
    pass


def sources(replacements):
    package = ROOT / 'rtl/arn_pkg.sv'
    files = [package] + sorted(path for path in (ROOT / 'rtl').glob('*.sv') if path != package)
    files += sorted((ROOT / 'macros').glob('*.sv'))
    files.append(ROOT / 'tests/models/ICGx1_ASAP7_75t_R.sv')

    # a replacement stands in for the file of the module it defines
    for replacement in replacements:
        path = pathlib.Path(replacement)
        try:
            text = path.read_text()
        except OSError as error:
            raise InputError(f'cannot read {path}: {error.strerror}')
        modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
        if len(modules) != 1:
            raise InputError(f'{path} defines {len(modules)} modules, one expected')
        matching = [index for index, file in enumerate(files) if file.stem == modules[0]]
        if not matching:
            raise InputError(f'{path} defines {modules[0]}, which no source file holds')
        files[matching[0]] = path.resolve()

    for file in files + [TESTBENCH]:
        if not file.is_file():
            raise InputError(f'missing source {file}')
    return files + [TESTBENCH]


def one_bit_outputs():
    text = TOP_RTL.read_text()
    return set(re.findall(r'^\s*output\s+logic\s+(\w+)\s*,?\s*$', text, re.M))


def parse_log(path):
    checks = {}
    result = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r'CHECK (\w+) cycles (\d+) unknown (\d+) first (-?\d+)', line)
        if match:
            name = match.group(1)
            if name in checks:
                raise InputError(f'{path}:{number}: {name} reported twice')
            checks[name] = tuple(int(value) for value in match.groups()[1:])
        elif re.fullmatch(r'RESET SIM (PASS|FAIL)', line):
            result = line.split()[-1]
        elif re.fullmatch(r'reset held \d+ clk cycles, checked \d+ clk cycles after the release', line):
            print(line)
        elif re.fullmatch(r'\d+ control outputs unknown before the first clock edge', line):
            print(line)
        elif re.fullmatch(r'\S+:\d+: \$finish called at \d+ \(\S+\)', line):
            pass
        else:
            raise InputError(f'{path}:{number}: unparsed line: {line}')
    if result is None:
        raise InputError(f'{path}: the simulation did not finish')
    return checks, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=str(ROOT / 'build/checks/reset'), help='folder for the build and the log')
    parser.add_argument('--replace', action='append', default=[], metavar='FILE',
                        help='use FILE in place of the source file of the module that FILE defines')
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = sources(args.replace)

    # Icarus reports every constant select in an always_comb block as not fully supported; those
    # notes only widen the sensitivity list, so they are counted and left in the build log
    image = out / 'reset.vvp'
    image.unlink(missing_ok=True)
    build_log = out / 'build.log'
    command = ['iverilog', '-g2012', '-o', str(image), '-s', 'leoben_arn_reset_tb'] + [str(file) for file in files]
    with open(build_log, 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = build_log.read_text().splitlines()
    notes = [line for line in lines if 'sorry: constant selects in always_* processes' in line]
    others = [line for line in lines if line not in notes]
    if status != 0 or not image.is_file():
        for line in others[:20]:
            print(line)
        raise InputError(f'iverilog failed, see {build_log}')
    for line in others:
        print(line)
    print(f'built with {len(notes)} notes on constant selects in always_comb blocks')

    sim_log = out / 'reset.log'
    with open(sim_log, 'w') as log:
        subprocess.run(['vvp', '-n', str(image)], stdout=log, stderr=subprocess.STDOUT)
    checks, result = parse_log(sim_log)

    missing = sorted(one_bit_outputs() - set(checks))
    if missing:
        raise InputError(f'one-bit outputs of leoben_arn that the testbench does not check: {", ".join(missing)}')

    failed = 0
    for name, (cycles, unknown, first) in checks.items():
        state = 'PASS' if unknown == 0 else f'FAIL X or Z in {unknown} cycles, first in cycle {first}'
        print(f'{name:16} {cycles} cycles after reset  {state}')
        failed += unknown > 0
    if (failed == 0) != (result == 'PASS'):
        raise InputError(f'{sim_log}: the result line disagrees with the checks')
    print(f'reset_sim: {failed} of {len(checks)} control outputs unknown after reset (target 0): {result}')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'reset_sim: ERROR {error}')
        sys.exit(2)
    # malformed numbers or short statements that the parser let through
    except (OSError, ValueError, IndexError) as error:
        print(f'reset_sim: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
