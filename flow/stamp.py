#!/usr/bin/env python3
"""Content stamp for make: rewrite STAMP only when the hash of the inputs changes.

usage: stamp.py STAMP FILE... [-- WORD...]
"""
import hashlib
import pathlib
import sys


def main(argv):
    stamp = pathlib.Path(argv[0])
    rest = argv[1:]
    files, words = (rest[:rest.index('--')], rest[rest.index('--') + 1:]) if '--' in rest else (rest, [])
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f'stamp.py: {name} is missing')
        digest.update(name.encode() + b'\0')
        with path.open('rb') as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b''):
                digest.update(chunk)
    for word in words:
        digest.update(b'\1' + word.encode())
    text = digest.hexdigest() + '\n'
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == '__main__':
    main(sys.argv[1:])
