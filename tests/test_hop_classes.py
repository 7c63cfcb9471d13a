"""The scan hop tables must pass the small lists in tests/cases/scan_hops and fail each bad copy of them."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hop_classes.py"
INPUTS = ROOT / "tests" / "cases" / "scan_hops"
LIMITS = ["--hop-buffer-limit", "2", "--all-buffer-limit", "5"]


def unchanged(hops, hold):
    return hops, hold


def clock_buffer_on_scan(hops, hold):
    """The hold buffer beside the scan buffer on the crossing given the scan chain cause, 3 against 2."""
    return hops, hold.replace("clock branches", "scan chain", 1)


def one_buffer_more(hops, hold):
    return hops, hold + hold.splitlines()[-1].replace("hold4", "hold5", 1) + "\n"


def short_row(hops, hold):
    return hops.rsplit("\t", 3)[0] + "\n", hold


def distance_unreadable(hops, hold):
    return hops.replace("\t6.480\t", "\t6,480\t", 1), hold


def buffer_not_listed(hops, hold):
    return hops.replace("hold2,hold3", "hold2,hold9", 1), hold


def hold_list_missing(hops, hold):
    return hops, None


CASES = [
    (unchanged, "scan hop buffers: 2 on 4 scan hops (at most 2), 4 hold buffers in all (under 5): PASS"),
    (clock_buffer_on_scan, "scan hop buffers: 3 on 4 scan hops (at most 2)"),
    (one_buffer_more, "5 hold buffers in all (under 5): FAIL"),
    (short_row, "scan hop buffers: cannot read"),
    (distance_unreadable, "scan hop buffers: cannot read"),
    (buffer_not_listed, "hold9 on the hop to u_core.control_q[0]$_DFF_P_ is not in the hold buffer list"),
    (hold_list_missing, "scan hop buffers: cannot read"),
]


def main():
    hops, hold = ((INPUTS / name).read_text() for name in ("hops.tsv", "hold_buffers.tsv"))
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for change, expected in CASES:
            paths = [Path(folder) / f"{change.__name__}_{name}" for name in ("hops.tsv", "hold_buffers.tsv")]
            for path, text in zip(paths, change(hops, hold)):
                if text is not None:
                    path.write_text(text)
            run = subprocess.run([sys.executable, str(SCRIPT), *map(str, paths), *LIMITS], capture_output=True, text=True)
            lines = run.stdout.splitlines()
            last = lines[-1] if lines else run.stderr.strip()[-200:]
            if change is unchanged:
                right = run.returncode == 0 and last == expected
            else:
                right = run.returncode == 1 and expected in last and last.endswith(": FAIL")
            print(f"{'ok  ' if right else 'MISS'} {change.__name__}: {last}")
            failed += not right
    print(f"scan hop tests: {len(CASES) - failed} of {len(CASES)} inputs judged as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
