"""The view comparison must fail on copies of the views with a pin moved, the outline changed or a timing arc
removed, and must pass a copy whose port timing alone moved, listing that arc first."""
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


def timing_group(text, pin):
    """Start and end of the first timing group of a pin in a Liberty text."""
    first = text.index("timing", re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', text).start())
    depth = 0
    for end in range(text.index("{", first), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text.rfind("\n", 0, first) + 1, end + 1
    raise ValueError(f"the timing group of {pin} does not close")


def main():
    views = Path(sys.argv[1])
    build = Path(sys.argv[2])
    missed = 0

    # PIN MOVED
    moved = build / "pin_moved"
    copy_views(views, moved)
    lef = moved / "dbe_slice.lef"
    text = lef.read_text()
    pin = re.search(r"^\s*PIN\s+(link_rx_tready)\b.*?^\s*RECT\s+(\S+)", text, re.M | re.S)
    lef.write_text(text[:pin.start(2)] + f"{float(pin[2]) + 0.144:.3f}" + text[pin.end(2):])
    code, last, output = compare(views, moved)
    caught = code == 1 and last.endswith("FAIL") and "pin link_rx_tready has other shapes" in output
    print(f"{'ok  ' if caught else 'MISS'} pin moved in the abstract: {last}")
    missed += not caught

    # OUTLINE
    grown = build / "outline_grown"
    copy_views(views, grown)
    lef = grown / "dbe_slice.lef"
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M)
    lef.write_text(text[:size.start(1)] + f"{float(size[1]) + 0.54:.3f}" + text[size.end(1):])
    code, last, output = compare(views, grown)
    caught = code == 1 and last.endswith("FAIL") and "outline" in output.split("liberty")[0]
    print(f"{'ok  ' if caught else 'MISS'} outline wider in the abstract: {last}")
    missed += not caught

    # ARC REMOVED
    dropped = build / "arc_removed"
    copy_views(views, dropped)
    library = dropped / f"dbe_slice_func_{CORNER}.lib"
    text = library.read_text()
    start, end = timing_group(text, "link_tx_tvalid")
    library.write_text(text[:start] + text[end:])
    code, last, output = compare(views, dropped)
    caught = code == 1 and last.endswith("FAIL") and re.search(r"arc link_tx_tvalid .* only in the reference", output)
    print(f"{'ok  ' if caught else 'MISS'} timing arc removed from the Liberty: {last}")
    missed += not caught

    # PORT TIMING MOVED
    # Every delay of one arc grows by 5 ps, more than any change between releases so far, so it must lead the list
    slower = build / "timing_moved"
    copy_views(views, slower)
    library = slower / f"dbe_slice_func_{CORNER}.lib"
    text = library.read_text()
    start, end = timing_group(text, "link_tx_tvalid")
    group = re.sub(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\))",
                   lambda match: match[1] + re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                   lambda value: f"{float(value[0]) + 5.0:g}", match[2]) + match[3],
                   text[start:end], flags=re.S)
    library.write_text(text[:start] + group + text[end:])
    code, last, output = compare(views, slower)
    listing = [line for line in output.splitlines() if re.match(r"\s+[+-]\d", line)]
    caught = (code == 0 and last.endswith("PASS") and bool(listing) and "link_tx_tvalid" in listing[0]
              and "+5.00" in listing[0])
    print(f"{'ok  ' if caught else 'MISS'} port timing moved, listed and passed: {last}")
    missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
