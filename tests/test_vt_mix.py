"""The Vt-mix check must fail on a layout whose RVT cells were all swapped to SLVT, and on a cut-off DEF."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "vt_mix.py"


def rvt_to_slvt(text):
    return re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text)


def cut_off(text):
    return text[:text.index("\nEND COMPONENTS") // 2]


CASES = [
    (rvt_to_slvt, "vt mix: SLVT"),
    (cut_off, "cannot read"),
]


def main():
    layout = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "flow" / "placed.def")
    text = layout.read_text()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for change, message in CASES:
            bad = Path(folder) / f"{change.__name__}.def"
            bad.write_text(change(text))
            run = subprocess.run([sys.executable, str(CHECK), str(bad)], capture_output=True, text=True)
            last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
            caught = run.returncode == 1 and last.startswith("vt mix") and message in last and last.endswith("FAIL")
            print(f"{'ok  ' if caught else 'MISS'} {change.__name__}: {last}")
            failed += not caught
    print(f"vt mix tests: {len(CASES) - failed} of {len(CASES)} bad layouts fail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
