"""The idle power check must fail on a copy of the netlist whose clock gates are always open."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def open_gates(text):
    gates = 0

    def tie(found):
        nonlocal gates
        gates += 1
        return re.sub(r"\.ENA\(\s*[^()]*?\s*\)", ".ENA(1'b1)", found[0], count=1)

    text = re.sub(r"^\s*ICG\w+\s+\S+\s*\(.*?\);", tie, text, flags=re.M | re.S)
    return text, gates


def main():
    database, netlist, build = (Path(argument) for argument in sys.argv[1:4])
    build.mkdir(parents=True, exist_ok=True)
    text, gates = open_gates(netlist.read_text())
    opened = build / "gates_open.v"
    opened.write_text(text)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "idle_power.py"), str(database), str(opened),
                          str(build / "run"), *sys.argv[4:]], capture_output=True, text=True)
    lines = run.stdout.strip().splitlines()
    last = lines[-1] if lines else "no output"
    caught = gates > 0 and run.returncode == 1 and last.startswith("idle power: ") and "%" in last and last.endswith("FAIL")
    print(f"{'ok  ' if caught else 'MISS'} {gates} clock gates always open: {last}")
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
