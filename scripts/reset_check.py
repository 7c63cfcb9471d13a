import argparse
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "reset_check_tb.sv"
FLAVORS = ("R", "L", "SL")


# The kit's gate models are written for RVT only, so each flavor gets a renamed copy
def kit_models(build):
    folder = build / "kit"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for model in sorted((Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell").glob("asap7sc7p5t_*.v")):
        for flavor in FLAVORS:
            copy = folder / f"{model.stem}_{flavor}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", model.read_text()))
            copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL, for a patched copy")
    parser.add_argument("--netlist", type=Path, help="a netlist of the slice in place of the RTL")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    macros = sorted(map(str, (ROOT / "rtl" / "macros").glob("*.v")))
    view = "netlist" if arguments.netlist else "RTL"

    # The bench comes first, so that the time unit of the kit's models does not reach it
    try:
        if arguments.netlist:
            if not arguments.netlist.exists():
                raise FileNotFoundError(arguments.netlist)
            sources = [str(BENCH), *macros, str(arguments.netlist), *map(str, kit_models(arguments.build))]
        else:
            rtl = sorted(map(str, arguments.rtl.glob("*.sv")))
            if not rtl:
                raise FileNotFoundError(arguments.rtl / "*.sv")
            cells = sorted(map(str, (ROOT / "tb" / "cells").glob("*.v")))
            sources = [str(BENCH), *cells, *macros, *rtl]
        command = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
        if not command:
            raise RuntimeError("FOUR_STATE_SIM names no simulator")
        run = subprocess.run([*command, "reset_check_tb", *sources], capture_output=True, text=True, timeout=3600)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print(f"reset check, {view}: cannot run ({error}): FAIL")
        raise SystemExit(1)
    (arguments.build / f"reset_check_{view.lower()}.log").write_text(run.stdout + run.stderr)

    for line in run.stdout.splitlines():
        if line.startswith(("unknown at", "unknown STATUS bits at", "reset check:")):
            print(line)
    final = re.search(r"^reset check: (\d+) unknown of (\d+) samples$", run.stdout, re.M)
    if run.returncode or not final:
        print(f"reset check, {view}: the run ended without its result (exit {run.returncode}): FAIL")
        raise SystemExit(1)
    unknown, samples = int(final[1]), int(final[2])
    words = re.search(r"^reset check: (\d+) words left the link$", run.stdout, re.M)
    if not words or int(words[1]) == 0:
        print("no response left the link, so the bench did not reach the slice")

    # One STATUS read follows power-up and each reset, and every one must return its word
    phases = len(re.findall(r"^reset check: .+ done, ", run.stdout, re.M))
    status = re.search(r"^reset check: (\d+) STATUS reads of (\d+) requested, (\d+) with unknown bits$", run.stdout,
                       re.M)
    reads, requests, status_unknown = map(int, status.groups()) if status else (0, 0, 0)
    if not status:
        print("the run gave no count of STATUS reads")
    elif requests != phases or reads != requests:
        print(f"{requests} STATUS reads requested and {reads} returned, where power-up and the resets make {phases}")
    status_good = status and phases > 0 and requests == phases and reads == requests and status_unknown == 0

    verdict = "PASS" if unknown == 0 and samples > 0 and words and int(words[1]) > 0 and status_good else "FAIL"
    print(f"reset check, {view}: {unknown:,} of {samples:,} samples with an unknown control output and "
          f"{status_unknown} of {reads} STATUS reads with unknown bits, after power-up and each reset alone: {verdict}")
    raise SystemExit(verdict != "PASS")


if __name__ == "__main__":
    main()
