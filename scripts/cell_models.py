import gzip
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The integrated clock gates are statetables, which the Liberty reader skips, so their model is written here.
# The enable is caught while the clock is low and passes through on its high phase.
CLOCK_GATE = """
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg open_latch;
  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end
  assign GCLK = CLK & open_latch;
endmodule
"""


def libraries():
    script = f"source {{{ROOT / 'flow' / 'settings.tcl'}}}\nputs [join $slow_libs \\n]\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return run.stdout.split()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py MODELS.v")
    target = Path(sys.argv[1])
    target.parent.mkdir(parents=True, exist_ok=True)
    libs = libraries()
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in libs)
    scratch = target.with_suffix(".liberty.v")
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {scratch}"], check=True)

    gates = set()
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as text:
            gates.update(re.findall(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", text.read(), re.M))
    models = scratch.read_text() + "".join(CLOCK_GATE.format(name=name) for name in sorted(gates))
    target.write_text(models)
    scratch.unlink()
    print(f"cell models: {models.count('endmodule')} cells, {len(gates)} clock gates, in {target}")


if __name__ == "__main__":
    main()
