"""The digest check must pass two builds that differ only in the GDS dates, and fail a changed shape, a changed
DEF, a cut-off GDS, a missing file and a record that does not match."""
import shutil
import struct
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "build_digests.py"


def record(kind, data=b""):
    return struct.pack(">HBB", 4 + len(data), kind, 2 if data else 0) + data


def gds(year, width):
    dates = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    boundary = record(0x10, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0))
    return (record(0x00, struct.pack(">H", 600)) + record(0x01, dates) + record(0x02, b"LIB\0")
            + record(0x05, dates) + record(0x06, b"TOP\0") + record(0x08) + record(0x0D, struct.pack(">H", 1))
            + boundary + record(0x11) + record(0x07) + record(0x04))


def build(folder, year=2026, width=100, definition="DESIGN top ;\nEND DESIGN\n"):
    folder.mkdir(parents=True)
    (folder / "final.def").write_text(definition)
    (folder / "final.gds").write_bytes(gds(year, width))
    return folder


def run(record_file, *folders):
    result = subprocess.run([sys.executable, str(CHECK), str(record_file), *map(str, folders), "--name", "test"],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else ""


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        reference = build(scratch / "reference")
        record_file = scratch / "record.txt"
        subprocess.run([sys.executable, str(CHECK), str(record_file), str(reference), "--write"], check=True,
                       capture_output=True)

        later = build(scratch / "later", year=2027)
        shape = build(scratch / "shape", width=101)
        definition = build(scratch / "definition", definition="DESIGN top ;\nEND DESIGN \n")
        cut = build(scratch / "cut")
        (cut / "final.gds").write_bytes((cut / "final.gds").read_bytes()[:-6])
        missing = build(scratch / "missing")
        (missing / "final.def").unlink()
        other_record = scratch / "other.txt"
        other_record.write_text(record_file.read_text().replace("final.def ", "final.def 0"))

        cases = [
            ("same build, other dates", (record_file, reference, later), 0),
            ("a shape wider", (record_file, reference, shape), 1),
            ("a DEF line changed", (record_file, reference, definition), 1),
            ("a GDS cut off", (record_file, reference, cut), 1),
            ("a DEF missing", (record_file, reference, missing), 1),
            ("a record that differs", (other_record, reference), 1),
        ]
        for name, arguments, expected in cases:
            status, last = run(*arguments)
            good = status == expected and last.endswith("PASS" if expected == 0 else "FAIL")
            print(f"{'ok  ' if good else 'MISS'} {name}: {last}")
            failed += not good
    print(f"build digest tests: {len(cases) - failed} of {len(cases)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
