"""Copy the routes of the touched nets from the scratch route into the edited DEF, and hold every other net to
its wires at the start."""
import argparse
import re
import sys


def sections(path):
    """The DEF's text before NETS, the NETS entries by name in order, and the text from END NETS on."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            match = re.match(r"\s*- (\S+)", entry[0])
            if not match:
                raise ValueError(f"{path}: a NETS entry does not start with a name: {entry[0].strip()}")
            entries[match.group(1)] = "".join(entry)
            order.append(match.group(1))
            entry = []
    if entry:
        raise ValueError(f"{path}: the last NETS entry has no end")
    return "".join(lines[:start + 1]), entries, order, "".join(lines[end:])


def pins(entry):
    header = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", header))


def routed(entry):
    return "+ ROUTED" in entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the DEF of the start")
    parser.add_argument("edited", help="the DEF after the edit, touched nets without wires")
    parser.add_argument("scratch", help="the DEF of the scratch route")
    parser.add_argument("touched", help="the list of touched nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [name for name in handle.read().split() if name]
    if not touched:
        sys.exit("splice: the list of touched nets is empty")

    _, start, _, _ = sections(args.start)
    head, edited, order, tail = sections(args.edited)
    _, scratch, _, _ = sections(args.scratch)

    # ROUTES OF THE TOUCHED NETS
    for name in touched:
        if name not in edited:
            sys.exit(f"splice: touched net {name} is not in the edited DEF")
        if name not in scratch:
            sys.exit(f"splice: touched net {name} is not a routed net of the scratch DEF")
        if pins(scratch[name]) != pins(edited[name]):
            sys.exit(f"splice: {name} has other pins in the scratch DEF")
        if routed(edited[name]):
            sys.exit(f"splice: {name} still has wires in the edited DEF")
        if len(pins(edited[name])) > 1 and not routed(scratch[name]):
            sys.exit(f"splice: {name} was not routed")
        edited[name] = scratch[name]

    # EVERY OTHER NET AS AT THE START
    added = [name for name in order if name not in start]
    removed = [name for name in start if name not in edited]
    if removed:
        sys.exit(f"splice: {len(removed)} nets of the start are gone, first {removed[0]}")
    if sorted(added) != sorted(name for name in touched if name not in start):
        sys.exit(f"splice: nets added that the change does not list: {sorted(set(added) - set(touched))}")
    changed = [name for name in order if name not in touched and edited[name] != start.get(name)]
    if changed:
        sys.exit(f"splice: {len(changed)} nets that the change does not touch differ from the start, first "
                 f"{changed[0]}")

    count = re.sub(r"NETS \d+ ;", f"NETS {len(order)} ;", head.splitlines()[-1])
    head = "".join(head.splitlines(keepends=True)[:-1]) + count + "\n"
    with open(args.output, "w") as handle:
        handle.write(head)
        for name in order:
            handle.write(edited[name])
        handle.write(tail)
    print(f"splice: {len(touched)} nets routed anew ({len(added)} new), {len(order) - len(touched)} nets as at the "
          f"start")


if __name__ == "__main__":
    main()
