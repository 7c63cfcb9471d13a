"""The scan shift check must fail on a copy of the netlist in which one flop's scan input is moved to its data input."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "scan_shift.py"


def break_chain(text):
    """Picks the 500th scan flop of the netlist and feeds its scan input from its own data input."""
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
    flop = flops[500]
    data = re.search(r"\.D\(\s*(.*?)\s*\)", flop[2])[1]
    body = re.sub(r"\.SI\(\s*.*?\s*\)", f".SI({data})", flop[2], count=1)
    return text[:flop.start(2)] + body + text[flop.end(2):], flop[1]


def main():
    netlist = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "flow" / "placed.v")
    build = Path(sys.argv[2] if len(sys.argv) > 2 else ROOT / "build" / "checks" / "test_scan_shift")
    build.mkdir(parents=True, exist_ok=True)
    text, flop = break_chain(netlist.read_text())
    broken = build / "broken_chain.v"
    broken.write_text(text)
    run = subprocess.run([sys.executable, str(CHECK), str(broken), str(build / "run")], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    caught = (run.returncode == 1 and re.match(r"scan shift: 15 of 16 chains shift", last) is not None
              and any("no copy of the input seen" in line for line in lines))
    print(f"{'ok  ' if caught else 'MISS'} scan input of {flop} moved to its data input: {last}")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
