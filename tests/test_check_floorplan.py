"""The floorplan check must find each fault that is put into a copy of the placed DEF."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"


def first_macro(text, orient):
    return re.search(rf"^( *- (\S+) fake\S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) ){orient} ;", text, re.M)


def turn_macro(text):
    found = first_macro(text, "FN")
    return text.replace(found[0], found[1] + "FS ;", 1)


def narrow_channel(text):
    found = first_macro(text, "N")
    moved = f"{found[1].rsplit('(', 1)[0]}( {int(found[3]) - 2000} {found[4]} ) N ;"
    return text.replace(found[0], moved, 1)


def pin_to_north(text):
    die = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text)
    found = re.search(r"(- adca_data\[5\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.S)
    return text.replace(found[0], f"{found[1]}{int(die[1]) // 3} {die[2]}{found[4]}S", 1)


def pin_to_m8(text):
    found = re.search(r"(- link_tx_tdata\[7\] .*?\+ LAYER )(M\d)", text, re.S)
    return text.replace(found[0], found[1] + "M8", 1)


def break_chain(text):
    found = re.search(r" \( (\S+) SI \)", text[text.index("\nNETS"):])
    return text.replace(found[0], "", 1)


def tall_die(text):
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    return text.replace(die[0], f"DIEAREA ( {die[1]} {die[2]} ) ( {die[4]} {die[3]} )", 1)


def open_scan_output(text):
    gate = re.search(r"(- scan_out_gate_0 )AND2(\S+)", text)
    return text.replace(gate[0], f"{gate[1]}OR2{gate[2]}", 1)


def inverted_scan_mode(text):
    """One inverter between the scan_mode net and the B input of the first scan output's AND."""
    found = re.search(r"^( *- \S+ .*?)\( scan_out_gate_0 B \)", text, re.M)
    text = text.replace(found[0], f"{found[1]}( scan_mode_flip A )", 1)
    gate = re.search(r"^ *- scan_out_gate_0 \S+ \+ PLACED \( (-?\d+) (-?\d+) \) \S+ ;", text, re.M)
    text = text.replace(gate[0], f"{gate[0]}\n    - scan_mode_flip INVx2_ASAP7_75t_R + PLACED ( {gate[1]} {gate[2]} ) N ;", 1)
    end = text.index("\nEND NETS")
    return text[:end] + "\n    - scan_mode_flipped ( scan_mode_flip Y ) ( scan_out_gate_0 B ) + USE SIGNAL ;" + text[end:]


def larger_die(text):
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    width, height = int(die[3]) + 5400, int(die[4]) + 3600
    return text.replace(die[0], f"DIEAREA ( {die[1]} {die[2]} ) ( {width} {height} )", 1)


def release30_outline(text):
    """Release 3.0's die, 226.962 x 151.200 um, in place of the derivative's."""
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    return text.replace(die[0], f"DIEAREA ( {die[1]} {die[2]} ) ( 226962 151200 )", 1)


def swap_east_pins(text):
    """Two link pins trade places, so the east edge holds them out of order."""
    first = re.search(r"(- link_rx_tdata\[3\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) )", text, re.S)
    second = re.search(r"(- link_rx_tdata\[4\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+ -?\d+)( \) )", text, re.S)
    text = text.replace(first[0], f"{first[1]}{second[2]}{first[3]}", 1)
    return text.replace(second[0], f"{second[1]}{first[2]}{second[3]}", 1)


def cell_in_keepout(text):
    macro = first_macro(text, "N")
    found = re.search(r"^( *- \S+ (?:BUF|INV)\S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", text, re.M)
    return text.replace(found[0], f"{found[1]}{int(macro[3]) - 500} {int(macro[4]) + 5000}{found[4]}", 1)


CASES = [
    (turn_macro, "not R0 (N) or MY (FN)"),
    (narrow_channel, "narrower than"),
    (pin_to_north, "adca_data[5] is on the north edge"),
    (pin_to_m8, "link_tx_tdata[7] is on M8"),
    (break_chain, "does not end at scan_out"),
    (cell_in_keepout, "keep-out"),
    (tall_die, "times as wide as tall"),
    (larger_die, "of the derivative's outline"),
    (release30_outline, "of the derivative's outline"),
    (swap_east_pins, "the east edge holds its pins out of order"),
    (open_scan_output, "is not an AND with scan_mode"),
    (inverted_scan_mode, "is not an AND with scan_mode"),
]


def main():
    placed = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "flow" / "placed.def")
    text = placed.read_text()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for change, fault in CASES:
            bad = Path(folder) / f"{change.__name__}.def"
            bad.write_text(change(text))
            run = subprocess.run([sys.executable, str(CHECK), str(bad)], capture_output=True, text=True)
            found = run.returncode == 1 and any(fault in line for line in run.stdout.splitlines() if line.startswith("FAULT"))
            print(f"{'ok  ' if found else 'MISS'} {change.__name__}: expected a fault with '{fault}'")
            passed, failed = passed + found, failed + (not found)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
