"""Zero the dates of a GDSII file's library and structures, so that a rebuild gives the same bytes."""

import argparse
import os
import struct
import sys
import tempfile
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
ENDSTR = 0x07

# Modification and access time, six 2-byte words each, as KLayout writes them with time stamps off
DATE_BYTES = 24
ZERO_DATES = bytes(DATE_BYTES)


class GdsError(Exception):
    pass


def date_offsets(data):
    """Offsets of the date words of every BGNLIB and BGNSTR record, with the record structure checked."""
    offsets = []
    position = 0
    libraries = 0
    open_structure = False
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            raise GdsError(f"record length {length} at byte {position}")
        if position + length > len(data):
            raise GdsError(f"record of {length} bytes at byte {position} runs past the end ({len(data)} bytes)")
        if position == 0 and kind != HEADER:
            raise GdsError(f"first record is of type {kind:#04x}, not HEADER")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise GdsError(f"date record of {length} bytes at byte {position}")
            offsets.append(position + 4)
        if kind == BGNLIB:
            libraries += 1
        elif kind == BGNSTR:
            if open_structure:
                raise GdsError(f"BGNSTR inside a structure at byte {position}")
            open_structure = True
        elif kind == ENDSTR:
            if not open_structure:
                raise GdsError(f"ENDSTR without its BGNSTR at byte {position}")
            open_structure = False
        position += length
        if kind == ENDLIB:
            ended = True
            break

    # Tape-style padding after ENDLIB is allowed, anything else is not
    if not ended:
        raise GdsError("no ENDLIB record")
    if any(data[position:]):
        raise GdsError(f"data after ENDLIB at byte {position}")
    if libraries != 1:
        raise GdsError(f"{libraries} BGNLIB records")
    if open_structure:
        raise GdsError("ENDLIB inside a structure")
    return offsets


def dated(data, offsets):
    return sum(1 for offset in offsets if data[offset:offset + DATE_BYTES] != ZERO_DATES)


def clear(path):
    data = bytearray(Path(path).read_bytes())
    offsets = date_offsets(data)
    count = dated(data, offsets)
    if count:
        for offset in offsets:
            data[offset:offset + DATE_BYTES] = ZERO_DATES
        folder = os.path.dirname(os.path.abspath(path))
        handle, temporary = tempfile.mkstemp(dir=folder, prefix=".stamps-")
        try:
            with os.fdopen(handle, "wb") as output:
                output.write(data)
            os.chmod(temporary, os.stat(path).st_mode & 0o7777)
            os.replace(temporary, path)
        except BaseException:
            os.unlink(temporary)
            raise
    return len(offsets), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", type=Path)
    parser.add_argument("--check", action="store_true",
                        help="change nothing and fail on any date that is not zero")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        try:
            if args.check:
                data = path.read_bytes()
                offsets = date_offsets(data)
                count = dated(data, offsets)
                print(f"gds stamps {path}: {len(offsets)} dated records, {count} not zero")
                failed |= count > 0
            else:
                records, count = clear(path)
                print(f"gds stamps {path}: {records} dated records, {count} cleared")
        except (OSError, GdsError) as error:
            print(f"gds stamps {path}: FAIL: {error}", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
