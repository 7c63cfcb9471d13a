"""The view comparison must fail on a copy of the views with a pin moved and on one with a timing arc removed."""
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER = "SS"


def copy_views(source, target):
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in ["dbe_slice.lef"] + [f"dbe_slice_{mode}_{CORNER}.lib" for mode in ("func", "shift")]:
        shutil.copy(source / name, target / name)


def compare(old, new):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_views.py"), str(old), str(new),
                          "--corners", CORNER], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    return run.returncode, lines[-1] if lines else "no output", run.stdout


def main():
    views = Path(sys.argv[1])
    build = Path(sys.argv[2])
    missed = 0

    moved = build / "pin_moved"
    copy_views(views, moved)
    lef = moved / "dbe_slice.lef"
    text = lef.read_text()
    pin = re.search(r"^\s*PIN\s+(link_rx_tready)\b.*?^\s*RECT\s+(\S+)", text, re.M | re.S)
    start = pin.start(2)
    lef.write_text(text[:start] + f"{float(pin[2]) + 0.144:.3f}" + text[pin.end(2):])
    code, last, output = compare(views, moved)
    caught = code == 1 and last.endswith("FAIL") and "pin link_rx_tready has other shapes" in output
    print(f"{'ok  ' if caught else 'MISS'} pin moved in the abstract: {last}")
    missed += not caught

    dropped = build / "arc_removed"
    copy_views(views, dropped)
    library = dropped / f"dbe_slice_func_{CORNER}.lib"
    text = library.read_text()
    pin = re.search(r'pin\s*\(\s*"?link_tx_tvalid"?\s*\)', text).start()
    first = text.index("timing", pin)
    start = text.rfind("\n", 0, first) + 1
    depth = 0
    for end in range(text.index("{", first), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    library.write_text(text[:start] + text[end + 1:])
    code, last, output = compare(views, dropped)
    caught = code == 1 and last.endswith("FAIL") and "only in one view: ('link_tx_tvalid'" in output
    print(f"{'ok  ' if caught else 'MISS'} timing arc removed from the Liberty: {last}")
    missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
