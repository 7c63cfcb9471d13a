import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import idle_power  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("build", type=Path)
    parser.add_argument("--bench-root", type=Path, default=idle_power.ROOT)
    parser.add_argument("--period", default="1.0", help="core_clk period of the bench in ns")
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    bench_root = arguments.bench_root.resolve()

    # The bench runs once on the netlist, and each run's dump serves every corner
    try:
        if not arguments.netlist.exists():
            raise FileNotFoundError(arguments.netlist)
        idle_power.build_bench(arguments.netlist.resolve(), build, bench_root)
        windows = {run: idle_power.trace(run, build, bench_root, arguments.period) for run in idle_power.RUNS}
    except (OSError, RuntimeError, ValueError, subprocess.SubprocessError) as error:
        print(f"activity: no dump of the bench ({error}): FAIL")
        sys.exit(1)

    passed = {run: "BENCH PASS" in (build / f"{run}.log").read_text() for run in idle_power.RUNS}
    (build / "scope.txt").write_text(idle_power.SCOPE + "\n")
    (build / "windows.json").write_text(json.dumps(
        {run: {"start_ns": start, "end_ns": end, "bench_pass": passed[run], "scope": idle_power.SCOPE}
         for run, (start, end) in windows.items()}, indent=1) + "\n")
    if not all(passed.values()):
        print(f"activity: the bench failed on the netlist in {[run for run in passed if not passed[run]]}: FAIL")
        sys.exit(1)
    print(f"activity: {', '.join(f'{run} {start} to {end} ns' for run, (start, end) in windows.items())}")


if __name__ == "__main__":
    main()
