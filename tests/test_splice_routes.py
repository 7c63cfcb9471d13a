"""The splice of the metal change must copy the routes of the touched nets, and stop when another net's wires
differ from the start, a touched net has other pins or no route in the scratch DEF, or a net appears unlisted."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPLICE = ROOT / "eco" / "splice_routes.py"

HEAD = "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCES MICRONS 1000 ;\nNETS {count} ;\n"
TAIL = "END NETS\nEND DESIGN\n"
HELD = "    - held ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 100 * ) ;\n"
MOVED = "    - held ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 120 * ) ;\n"
OLD = "    - changed ( c Y ) ( d A ) + USE SIGNAL\n      + ROUTED M3 ( 0 0 ) ( 0 100 ) ;\n"
BARE = "    - changed ( c Y ) ( d A ) ( e A ) + USE SIGNAL ;\n"
NEW_BARE = "    - fresh ( e Y ) ( f A ) + USE SIGNAL ;\n"
ROUTED = "    - changed ( c Y ) ( d A ) ( e A ) + USE SIGNAL\n      + ROUTED M3 ( 0 0 ) ( 0 200 ) ;\n"
NEW_ROUTED = "    - fresh ( e Y ) ( f A ) + USE SIGNAL\n      + ROUTED M2 ( 0 0 ) ( 50 * ) ;\n"
OTHER_PINS = "    - changed ( c Y ) ( d A ) + USE SIGNAL\n      + ROUTED M3 ( 0 0 ) ( 0 200 ) ;\n"
UNROUTED = "    - fresh ( e Y ) ( f A ) + USE SIGNAL ;\n"
STRAY = "    - stray ( g Y ) ( h A ) + USE SIGNAL ;\n"


def definition(*entries):
    return HEAD.format(count=len(entries)) + "".join(entries) + TAIL


CASES = [
    ("a good splice", [HELD, OLD], [HELD, BARE, NEW_BARE], [ROUTED, NEW_ROUTED], 0),
    ("a held net moved", [HELD, OLD], [MOVED, BARE, NEW_BARE], [ROUTED, NEW_ROUTED], 1),
    ("other pins in the scratch", [HELD, OLD], [HELD, BARE, NEW_BARE], [OTHER_PINS, NEW_ROUTED], 1),
    ("a touched net unrouted", [HELD, OLD], [HELD, BARE, NEW_BARE], [ROUTED, UNROUTED], 1),
    ("a net that is not listed", [HELD, OLD], [HELD, BARE, NEW_BARE, STRAY], [ROUTED, NEW_ROUTED], 1),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        (scratch / "touched.txt").write_text("changed\nfresh\n")
        for name, start, edited, routed, expected in CASES:
            for file, entries in (("start.def", start), ("edited.def", edited), ("routed.def", routed)):
                (scratch / file).write_text(definition(*entries))
            output = scratch / "out.def"
            output.unlink(missing_ok=True)
            result = subprocess.run([sys.executable, str(SPLICE), *(str(scratch / file) for file in
                                     ("start.def", "edited.def", "routed.def", "touched.txt")), str(output)],
                                    capture_output=True, text=True)
            message = (result.stdout + result.stderr).strip().splitlines()[-1]
            good = result.returncode == expected
            if expected == 0:
                good = good and "( 0 200 )" in output.read_text() and "( 120 * )" not in output.read_text()
            print(f"{'ok  ' if good else 'MISS'} {name}: {message}")
            failed += not good
    print(f"splice tests: {len(CASES) - failed} of {len(CASES)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
