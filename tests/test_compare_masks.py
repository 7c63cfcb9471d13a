import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "compare_masks.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
THREADS = os.environ.get("THREADS", "4")
HELD = "V5 M6 V6 M7 V7 M8 V8 M9 V9"

# Release 2.0's GDS holds its placement blockages on 31/0, a number that the GDS writer chose
NAMES = ["--name", "31/0=PLACEMENT_BLK"]


def compare(old, new, *options):
    started = time.monotonic()
    run = subprocess.run([PYTHON, str(CHECK), str(old), str(new), "--threads", THREADS, *NAMES, *options],
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("masks:")), "no verdict")
    return run.returncode, lines, verdict, time.monotonic() - started


# Copies with a 0.5 um square near the die's lower left corner, which lies outside the rows
def copy_with_boxes(source, target, layers, extra_top=False):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    for number, (layer, datatype) in enumerate(layers):
        box = db.DBox(0.2 + number, 0.2, 0.7 + number, 0.7)
        top.shapes(layout.layer(layer, datatype)).insert(box)
    if extra_top:
        layout.create_cell("stray_top")
    layout.write(str(target))


def main():
    source, build = Path(sys.argv[1]), Path(sys.argv[2])
    build.mkdir(parents=True, exist_ok=True)
    if not source.exists():
        print(f"mask comparison tests: no GDS at {source}: FAIL")
        sys.exit(1)

    # Bad and changed copies
    copy_with_boxes(source, build / "base_shape.gds", [(1, 0)])
    copy_with_boxes(source, build / "metal_shapes.gds", [(20, 0), (70, 0)])
    copy_with_boxes(source, build / "unnamed_layer.gds", [(123, 0)])
    copy_with_boxes(source, build / "two_tops.gds", [], extra_top=True)
    with open(source, "rb") as whole, open(build / "truncated.gds", "wb") as part:
        part.write(whole.read(source.stat().st_size // 2))

    cases = [
        ("a well shape added", "base_shape.gds", [], 1, r"base layers well differ: FAIL$", None),
        ("M2 and M7 shapes added", "metal_shapes.gds", [], 0, r": PASS$",
         r"^masks, changed +20/0 M2 drawing \(metal\): XOR 0\.25"),
        ("M2 and M7 shapes added, M7 held", "metal_shapes.gds", ["--held", HELD], 1,
         r"held layers M7 differ: FAIL$", None),
        ("a shape on 123/0", "unnamed_layer.gds", [], 1, r"no name in the layer map for 123/0: FAIL$", None),
        ("a second top cell", "two_tops.gds", [], 1, r"has 2 top cells .*: FAIL$", None),
        ("the file cut in half", "truncated.gds", [], 1, r"cannot read .*truncated\.gds .*: FAIL$", None),
    ]
    failed = 0
    for text, name, options, expected_code, verdict_pattern, line_pattern in cases:
        code, lines, verdict, seconds = compare(source, build / name, *options)
        right = ((code == 0) == (expected_code == 0) and re.search(verdict_pattern, verdict)
                 and (line_pattern is None or any(re.search(line_pattern, line) for line in lines)))
        print(f"{'ok  ' if right else 'MISS'} {text} ({seconds:.0f} s): {verdict}")
        failed += not right

    print(f"mask comparison tests: {len(cases) - failed} of {len(cases)} cases as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
