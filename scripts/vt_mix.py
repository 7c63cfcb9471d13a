import collections
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no complete COMPONENTS section")
    declared = int(re.match(r"\nCOMPONENTS (\d+) ;", text[start:])[1])
    found = re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M)
    if len(found) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(found)}")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py LAYOUT.def")
    try:
        counts = collections.Counter()
        for master in masters(sys.argv[1]):
            flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
            if not flavor or master.startswith(PHYSICAL):
                continue
            counts[FLAVORS.get(flavor[1], flavor[1])] += 1
    except (OSError, ValueError) as error:
        print(f"vt mix: cannot read the layout ({error}): FAIL")
        sys.exit(1)

    # COUNTS
    # Taps, fillers and decaps carry no logic and are left out, as in the placed cell count
    total = sum(counts.values())
    for flavor, count in counts.most_common():
        print(f"{flavor:5} {count:7,} {100 * count / total:5.1f}%")
    share = counts["SLVT"] / total if total else 1.0
    verdict = "PASS" if total and share <= SLVT_LIMIT else "FAIL"
    print(f"vt mix: SLVT {counts['SLVT']:,} of {total:,} cells, {100 * share:.1f}% "
          f"(at most {100 * SLVT_LIMIT:.0f}%): {verdict}")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
