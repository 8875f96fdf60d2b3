#!/usr/bin/env python3
# =============================================================================
# layout_sums.py : checksums of netlists, DEF and GDS content
# =============================================================================
"""Prints or checks the SHA-256 sums of layout files.

A GDS file carries the time it was written in each library and structure
header, so its sum is taken with those dates set to zero. Every other byte
counts.

  layout_sums.py FILE...                 prints 'SUM  FILE' lines
  layout_sums.py --check LIST            fails unless every file of LIST has its sum
"""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_sum(path):
    digest = hashlib.sha256()
    data = open(path, 'rb').read()
    position = 0
    while position < len(data):
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            break
        record = bytearray(data[position:position + length])
        if kind in DATED_RECORDS:
            record[4:28] = bytes(24)
        digest.update(record)
        position += length
    if position != len(data) and data[position:position + 4] != b'\0\0\0\0':
        sys.exit(f'layout_sums: FAIL, {path} ends inside a record')
    return digest.hexdigest()


def file_sum(path):
    if path.endswith('.gds'):
        return gds_sum(path)
    return hashlib.sha256(open(path, 'rb').read()).hexdigest()


def main():
    if len(sys.argv) == 3 and sys.argv[1] == '--check':
        failed = 0
        for line in open(sys.argv[2]):
            if not line.strip() or line.startswith('#'):
                continue
            expected, path = line.split()
            try:
                found = file_sum(path)
            except OSError as error:
                print(f'layout_sums: FAIL, {path}: {error.strerror}')
                failed = 1
                continue
            verdict = 'equal' if found == expected else 'DIFFERS'
            failed |= found != expected
            print(f'layout_sums: {path} {found[:16]} {verdict}')
        print('layout_sums:', 'FAIL' if failed else 'PASS')
        sys.exit(failed)
    for path in sys.argv[1:]:
        print(f'{file_sum(path)}  {path}')


if __name__ == '__main__':
    main()
