#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : SHA-256 of GDS streams, with and without dates
# ============================================================================
# A stream's library and structure headers carry the date it was written,
# so two streams of one layout differ there alone. The second digest reads
# those dates as zero.

import argparse
import hashlib
import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digests(path):
    plain = hashlib.sha256()
    dateless = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    plain.update(data)
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dated += 1
        dateless.update(record)
        offset += length
        if kind == 0x04:  # ENDLIB
            break
    if offset != len(data) and any(data[offset:]):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the end of the library")
    return plain.hexdigest(), dateless.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("streams", nargs="+")
    parser.add_argument("--expect", help="file of a released stream's digests (sha256, sha256_dateless)")
    parser.add_argument("--plain", action="store_true",
                        help="pass only when the streams are equal byte for byte (plain SHA-256), dates included")
    arguments = parser.parse_args()
    results = []
    if arguments.expect:
        expected = dict(line.split() for line in open(arguments.expect) if line.strip())
        if set(expected) != {"sha256", "sha256_dateless"}:
            print(f"FAIL {arguments.expect} holds {sorted(expected)}, not sha256 and sha256_dateless")
            return 1
        results.append((expected["sha256"], expected["sha256_dateless"]))
        print(f"{expected['sha256']}  {expected['sha256_dateless']}         released  {arguments.expect}")
    for path in arguments.streams:
        try:
            plain, dateless, dated = digests(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        results.append((plain, dateless))
        print(f"{plain}  {dateless}  {dated:6d} dated  {path}")
    if len(results) > 1:
        same_plain = len({plain for plain, _ in results}) == 1
        same_dateless = len({dateless for _, dateless in results}) == 1
        verdict = "EQUAL" if same_plain else "EQUAL BUT FOR DATES" if same_dateless else "DIFFERENT"
        print(f"GDS {verdict}")
        if arguments.plain:
            return 0 if same_plain else 1
        return 0 if same_dateless else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
