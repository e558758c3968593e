#!/usr/bin/env python3
"""Row interval and the two latency bounds from the log of the workload run of the testbench."""
import argparse
import re
import sys

LIMITS = {
    'row_interval_cycles': 128,
    'stat_latency_cycles': 24,
    'norm_latency_cycles': 32,
}


class InputError(Exception):
    pass


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'cannot read {path}: {error.strerror}')
    if not lines:
        raise InputError(f'{path} is empty')
    test = re.match(r'test (\S+), ', lines[0])
    if not test:
        raise InputError(f'{path}:1: unparsed first line: {lines[0]}')

    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith('FIGURE'):
            continue
        match = re.fullmatch(r'FIGURE (\w+) (-?\d+)', line)
        if not match:
            raise InputError(f'{path}:{number}: unparsed figure: {line}')
        if match.group(1) in figures:
            raise InputError(f'{path}:{number}: {match.group(1)} given twice')
        figures[match.group(1)] = int(match.group(2))

    # the bench's own verdict is its last line before the simulator's report
    verdict = [line for line in lines if not line.startswith('- ')][-1]
    return test.group(1), figures, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', help='log of the workload run (+test=workload)')
    args = parser.parse_args()

    test, figures, verdict = read_log(args.log)
    if test != 'workload':
        raise InputError(f'{args.log} is the log of the {test} run, not of the workload run')
    if verdict != 'BENCH PASS':
        raise InputError(f'{args.log}: the run did not end with BENCH PASS (last line: {verdict}), so its figures do not count')

    passed = True
    for name, limit in LIMITS.items():
        if name not in figures:
            raise InputError(f'{args.log} has no FIGURE {name}')
        value = figures[name]
        if value < 0:
            raise InputError(f'{args.log}: {name} was not measured')
        fits = value <= limit
        passed &= fits
        print(f'{name:20} {value:5} cycles (at most {limit})  {"PASS" if fits else "FAIL"}')
    print(f'latency: {"PASS" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except InputError as error:
        print(f'latency: ERROR {error}')
        sys.exit(2)
    # malformed numbers or short statements that the parser let through
    except (OSError, ValueError, IndexError) as error:
        print(f'latency: ERROR {type(error).__name__}: {error}')
        sys.exit(2)
