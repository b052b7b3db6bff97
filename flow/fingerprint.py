#!/usr/bin/env python3
"""SHA-256 of DEF and GDS files, one line each: digest and path."""
import hashlib
import struct
import sys

# The stream writer stamps the time of the run into the library and structure headers, so
# their dates are zeroed before hashing. Two runs of one layout would never match otherwise.
DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f'{path}: record header cut short at byte {position}')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f'{path}: bad record length {length} at byte {position}')
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f'{path}: no ENDLIB record')
    return digest.hexdigest()


def def_digest(path):
    with open(path, 'rb') as stream:
        return hashlib.sha256(stream.read()).hexdigest()


for path in sys.argv[1:]:
    if path.endswith('.gds'):
        print(gds_digest(path), path)
    elif path.endswith('.def'):
        print(def_digest(path), path)
    else:
        raise SystemExit(f'{path}: neither a DEF nor a GDS')
