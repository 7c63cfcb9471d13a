"""The idle power check must fail on copies of the netlist whose clock gates are open: all of them, which the
figure shows, and IF-B's write gate alone, which only the count of edges in idle shows. A gate is opened by
enabling it with core_rst_n, which is high in idle, since a constant enable lets the simulator merge the gated
clock into its source and drop it from the dump. The check must also refuse a bench period unlike that of the
constraints."""
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = [
    ("every clock gate open", r"\S+", "%"),
    ("IF-B write gate open", r"\\u_adcb_rx\.u_write_gate\.\S+", "clock gates open in idle: u_adcb_rx.u_write_gate"),
]


def open_gates(text, name):
    gates = 0

    def tie(found):
        nonlocal gates
        gates += 1
        return re.sub(r"\.ENA\(\s*[^()]*?\s*\)", ".ENA(core_rst_n)", found[0], count=1)

    text = re.sub(rf"^\s*ICG\w+\s+{name}\s*\(.*?\);", tie, text, flags=re.M | re.S)
    return text, gates


def main():
    database, netlist, build = (Path(argument) for argument in sys.argv[1:4])
    build.mkdir(parents=True, exist_ok=True)
    missed = 0
    for index, (title, name, fault) in enumerate(CASES):
        text, gates = open_gates(netlist.read_text(), name)
        opened = build / f"gates_open_{index}.v"
        opened.write_text(text)
        run = subprocess.run([sys.executable, str(ROOT / "scripts" / "idle_power.py"), str(database), str(opened),
                              str(build / f"run_{index}"), *sys.argv[4:]], capture_output=True, text=True)
        lines = run.stdout.strip().splitlines()
        last = lines[-1] if lines else "no output"
        caught = (gates > 0 and run.returncode == 1 and last.startswith("idle power: ") and last.endswith("FAIL")
                  and any(fault in line for line in lines))
        print(f"{'ok  ' if caught else 'MISS'} {title} ({gates} gates): {last}")
        missed += not caught

    # The bench at the 1.1 GHz grade's period against the standard constraints
    environment = {key: value for key, value in os.environ.items() if key != "GRADE_SDC"}
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "idle_power.py"), str(database), str(netlist),
                          str(build / "run_period"), "--period", "0.909"], capture_output=True, text=True,
                         env=environment)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
    caught = run.returncode == 1 and "the bench runs at 0.909 ns and the constraints at 1000 ps" in last
    print(f"{'ok  ' if caught else 'MISS'} bench period unlike the constraints': {last}")
    missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
