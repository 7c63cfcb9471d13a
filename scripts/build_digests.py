"""Digests of a build's final DEF and GDS, held to a record and to another build of the same release.

The GDS writer stamps each library and structure header with the time of writing, so the GDS digest is taken with
those date fields zeroed. Everything else is compared byte for byte."""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

DATED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR
ENDLIB = 0x04


def gds_digest(path):
    data = bytearray(path.read_bytes())
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {position} does not fit the file")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: a header record at byte {position} has {length} bytes, not 28")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: the library has no end record")
    if any(data[position:]):
        raise ValueError(f"{path}: data after the end of the library")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def digests(folder):
    folder = Path(folder)
    return {
        "final.def": hashlib.sha256((folder / "final.def").read_bytes()).hexdigest(),
        "final.gds": gds_digest(folder / "final.gds"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="the recorded digests, one 'FILE DIGEST' a line")
    parser.add_argument("folders", nargs="+", help="build folders holding final.def and final.gds")
    parser.add_argument("--name", default="build")
    parser.add_argument("--write", action="store_true", help="write the record from the first folder")
    args = parser.parse_args()

    try:
        found = [digests(folder) for folder in args.folders]
    except (OSError, ValueError) as error:
        print(f"{args.name} digests: {error}: FAIL")
        return 1
    if args.write:
        Path(args.record).write_text(f"# written by scripts/build_digests.py from {args.folders[0]}\n"
                                     + "".join(f"{name} {digest}\n" for name, digest in found[0].items()))
    try:
        lines = Path(args.record).read_text().splitlines()
        record = dict(line.split() for line in lines if line.strip() and not line.startswith("#"))
    except (OSError, ValueError) as error:
        print(f"{args.name} digests: the record {args.record} cannot be read ({error}): FAIL")
        return 1

    status = 0
    for name in ("final.def", "final.gds"):
        if name not in record:
            print(f"{args.name} digests: the record has no {name}: FAIL")
            return 1
        for folder, digest in zip(args.folders, (entry[name] for entry in found)):
            same = digest == record[name]
            print(f"{args.name} digests: {folder}/{name} {digest} {'equals' if same else 'differs from'} the record")
            status |= not same
    verdict = "FAIL" if status else "PASS"
    print(f"{args.name} digests: {len(args.folders)} builds against {args.record}: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
