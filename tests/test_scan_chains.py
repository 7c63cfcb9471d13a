"""The chain rules must pass the small layout in tests/cases/scan_chains and fail each broken copy of it."""
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
INPUTS = ROOT / "tests" / "cases" / "scan_chains"


def unchanged(text):
    return text


def long_chain(text):
    """A third control flop at the end of chain 0, which makes it 7 flops against the limit of 6."""
    extra = r"u_core.control_q\[2\]$_DFF_P_"
    text = text.replace("    - hold1 ", f"    - {extra} SDFHx1_ASAP7_75t_L + PLACED ( 19980 1620 ) FS ;\n    - hold1 ", 1)
    text = text.replace(r"( u_core.control_q\[1\]$_DFF_P_ CLK ) + USE CLOCK",
                        rf"( u_core.control_q\[1\]$_DFF_P_ CLK ) ( {extra} CLK ) + USE CLOCK", 1)
    return text.replace("( scan_out_gate_0 A ) + USE SIGNAL ;",
                        f"( {extra} SI ) + USE SIGNAL ;\n    - scan_0_6 ( {extra} QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;", 1)


def two_branch_changes(text):
    """The last control flop of chain 0 clocked from a data path leaf: data path, control, data path."""
    flop = r"( u_core.control_q\[1\]$_DFF_P_ CLK )"
    text = text.replace(f" {flop} + USE CLOCK", " + USE CLOCK", 1)
    return text.replace(r"( u_core.datapath_q\[3\]$_DFF_P_ CLK ) + USE CLOCK",
                        rf"( u_core.datapath_q\[3\]$_DFF_P_ CLK ) {flop} + USE CLOCK", 1)


def ends_on_synchronizer(text):
    """Chain 1 with its synchronizer's two stages swapped, so that the first stage ends it."""
    first, second = "u_adca_rx.u_sync.first_stage$", "u_adca_rx.u_sync.second_stage$"
    return text.replace(first, "SWAP").replace(second, first).replace("SWAP", second)


def ports_swapped(text):
    """The two chains on each other's scan ports, so that each port has the other tree."""
    head, nets = text[:text.index("\nNETS")], text[text.index("\nNETS"):]
    for port in ("scan_in", "scan_out"):
        nets = nets.replace(f"{port}[0]", "SWAP").replace(f"{port}[1]", f"{port}[0]").replace("SWAP", f"{port}[1]")
    return head + nets


def cut_off(text):
    return text[:text.index("\nNETS")]


CASES = [
    (unchanged, None, "scan chains: 2 chains, longest 6 flops (at most 6), 0 faults: PASS"),
    (long_chain, "chain 0 has 7 flops, more than the 6 allowed", "FAIL"),
    (two_branch_changes, "chain 0 changes root branch 2 times, after flops 4, 5", "FAIL"),
    (ends_on_synchronizer, "chain 1 ends on the synchronizer stage u_adca_rx.u_sync.first_stage", "FAIL"),
    (ports_swapped, "chain 0 is on the tree of u_adca_clock_mux.u_mux, not on core_clk's", "FAIL"),
    (cut_off, None, "scan chains: cannot read"),
]


# Swapped ports put both chains on the wrong tree
FAULT_COUNTS = {ports_swapped: 2}


def main():
    text = (INPUTS / "chains.def").read_text()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for change, fault, verdict in CASES:
            layout = Path(folder) / f"{change.__name__}.def"
            layout.write_text(change(text))
            run = subprocess.run([sys.executable, str(CHECK), "--chains-only", str(layout), str(INPUTS / "settings.tcl")],
                                 capture_output=True, text=True)
            lines = run.stdout.splitlines()
            last = lines[-1] if lines else run.stderr.strip()[-200:]
            faults = [line for line in lines if line.startswith("FAULT")]
            if change is unchanged:
                right = run.returncode == 0 and last == verdict
            else:
                right = run.returncode == 1 and last.startswith("scan chains:") and last.endswith(": FAIL") \
                    and verdict in last and (fault is None or len(faults) == FAULT_COUNTS.get(change, 1)
                                             and fault in faults[0])
            print(f"{'ok  ' if right else 'MISS'} {change.__name__}: {faults[0] if faults else last}")
            failed += not right
    print(f"scan chain tests: {len(CASES) - failed} of {len(CASES)} layouts judged as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
