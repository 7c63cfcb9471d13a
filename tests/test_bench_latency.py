import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "scripts" / "bench_latency.py"

# Each case changes one thing that the generator reads in a copy of rtl/: it must stop on those it cannot read and
# follow a stage that moves a latency
UNREADABLE = [
    ("sideband_sep.sv", "localparam int DELAY = 6;", "", "the separation delay removed"),
    ("tiadc_correct.sv", "localparam int LATENCY = AHEAD + 7;", "localparam int PIPELINE = AHEAD + 7;",
     "the correction latency renamed"),
    ("power_integ.sv", "logic [4:0]  marker_delay;", "logic [4:0]  marker_line;", "the marker line renamed"),
    ("core_access.sv", "clear_alarms <= state == APPLY_A", "clear_alarms <= state == APPLY_B",
     "the clear taken from another state"),
    ("link_if.sv", "u_spectrum_fifo", "u_spectra", "the spectrum crossing renamed"),
]
MOVED = ("sideband_sep.sv", "localparam int DELAY = 6;", "localparam int DELAY = 7;", "DATAPATH_DELAY = 551;")


def generate(rtl, output):
    return subprocess.run([sys.executable, str(GENERATOR), "--rtl", str(rtl), "--output", str(output)],
                          capture_output=True, text=True)


def changed_copy(work, name, old, new):
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    text = (copy / name).read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{name} no longer holds '{old}' once")
    (copy / name).write_text(text.replace(old, new))
    return copy


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        result = generate(ROOT / "rtl", work / "latency.svh")
        if result.returncode:
            failures.append(f"rtl/ as it is: {result.stdout.strip()}")

        for name, old, new, what in UNREADABLE:
            result = generate(changed_copy(work, name, old, new), work / "unread.svh")
            seen = "fails" if result.returncode and "cannot read" in result.stdout else "passes"
            print(f"{what}: {seen}")
            if seen != "fails":
                failures.append(what)

        # The check of the committed include must refuse one that rtl/ does not give
        stale = work / "stale.svh"
        stale.write_text((work / "latency.svh").read_text().replace("= 550;", "= 554;"))
        result = subprocess.run([sys.executable, str(GENERATOR), "--check", "--output", str(stale)],
                                capture_output=True, text=True)
        print(f"a stale include: {'refused' if result.returncode else 'taken'}")
        if not result.returncode:
            failures.append("a stale include")

        name, old, new, expected = MOVED
        result = generate(changed_copy(work, name, old, new), work / "moved.svh")
        moved = result.returncode == 0 and expected in (work / "moved.svh").read_text()
        print(f"the separation a cycle longer: {'followed' if moved else 'not followed'}")
        if not moved:
            failures.append("the separation a cycle longer")

    if failures:
        print(f"bench latency test: {'; '.join(failures)}: FAIL")
        sys.exit(1)
    print(f"bench latency test: rtl/ read, {len(UNREADABLE)} unreadable copies and a stale include refused, a moved "
          "stage followed: PASS")


if __name__ == "__main__":
    main()
