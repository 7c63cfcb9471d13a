import argparse
import collections
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WEST = ("adca_", "adcb_")
EAST = ("link_",)
SOUTH = ("core_clk", "core_rst_n", "frame_strobe", "scan_")
VERTICAL_TRACK_LAYERS = ("M3", "M5", "M7")
UTILIZATION_SLACK = 0.03      # placement buffers and repairs may add this much
CHANNEL_CELL_SHARE = 0.10     # cells that legalization may leave in a channel
OUTPUT_GATE = "scan_out_gate_"  # the AND that holds each scan output low outside scan mode
SOUTH_CLEARANCE_MAX = 5.0     # um, the south row ends this near the east edge of the core at most
PIN_PLACES = ROOT / "flow" / "pin_places.tcl"


def settings(path):
    """The flow's settings, as Tcl reads them."""
    names = ["die_size", "core_margin", "target_utilization", "aspect_ratio", "macro_halo", "channel_track_share",
             "scan_chain_count", "scan_chain_max_length", "scan_port_trees",
             "min_routing_layer", "max_routing_layer", "synchronizer_first_stage", "cell_lefs", "macro_lefs",
             "tech_lef", "tap_master", "supply_pitch", "scan_groups"]
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[string map {{\\n " "}} [set {name}]]"\n' for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines())


def read_lef(paths):
    """Size, class and pins (direction, use) of each macro; pitch and direction of each layer."""
    masters, layers = {}, {}
    for path in paths:
        name = layer = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {})
            elif layer and words[0] in ("PITCH", "DIRECTION") and name is None:
                layers[layer][words[0]] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return masters, layers


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    row_height = 0.27
    boxes = [(x / scale, y / scale, (x + count * step) / scale, y / scale + row_height)
             for x, y, count, _, step, _ in rows]
    design["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    design["components"] = {}
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][unescape(name)] = (master, None, None, None)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    design["pins"] = {}
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][unescape(found[1])] = {
            "net": unescape(found[2]), "layer": layer[1] if layer else None,
            "at": (int(place[1]) / scale, int(place[2]) / scale) if place else None,
            "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    design["nets"] = {}
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*- (\S+)", entry)
        if found:
            head = entry.split("+")[0]
            design["nets"][unescape(found[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return design


def unescape(name):
    return name.replace("\\", "")


class Floorplan:
    def __init__(self, design, masters, layers, config):
        self.design, self.masters, self.layers, self.config = design, masters, layers, config
        self.faults = []
        self.macros = {name: c for name, c in design["components"].items() if masters[c[0]]["class"].startswith("BLOCK")}
        self.cells = {name: c for name, c in design["components"].items() if name not in self.macros}

    def fault(self, text):
        self.faults.append(text)

    def box(self, name):
        master, x, y, orient = self.design["components"][name]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # UTILIZATION
    def utilization(self):
        core = self.design["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = sum(self.masters[c[0]]["size"][0] * self.masters[c[0]]["size"][1] for c in self.design["components"].values())
        share = used / core_area
        target = float(self.config["target_utilization"])
        print(f"utilization {100 * share:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
              f"(target {100 * target:.0f}%)")
        if not target - UTILIZATION_SLACK <= share <= target + UTILIZATION_SLACK:
            self.fault(f"utilization {100 * share:.1f}% is not within {100 * UTILIZATION_SLACK:.0f} points of {100 * target:.0f}%")
        die = self.design["die"]
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        print(f"die {width:.3f} x {height:.3f} um, {width * height:,.0f} um2, {ratio:.3f} times as wide as tall")
        fixed = [float(size) for size in self.config["die_size"].split()]
        if die[:2] != (0.0, 0.0) or abs(width - fixed[0]) > 0.0005 or abs(height - fixed[1]) > 0.0005:
            self.fault(f"the die is {width:.3f} x {height:.3f} um, not the {fixed[0]:.3f} x {fixed[1]:.3f} um "
                       "of the derivative's outline")
        margin = float(self.config["core_margin"])
        if any(abs(a - b) > 0.0005 for a, b in zip(core, (margin, margin, width - margin, height - margin))):
            self.fault(f"the core {core} is not the die less {margin} um on each side")
        if abs(ratio - float(self.config["aspect_ratio"])) > 0.01:
            self.fault(f"the die is {ratio:.3f} times as wide as tall, not {self.config['aspect_ratio']}")
        self.outline = f"utilization {100 * share:.1f}%, die {width:.2f} x {height:.2f} um ({width * height:,.0f} um2)"

    # MACROS
    def channel_width(self, master):
        pins = sum(1 for pin in self.masters[master]["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        tracks = sum(1 / float(self.layers[layer]["PITCH"]) for layer in VERTICAL_TRACK_LAYERS)
        return 2 * pins / (tracks * float(self.config["channel_track_share"]))

    def pairs(self):
        """Each MY macro with the R0 macro east of it across a channel."""
        found = []
        for name, (master, x, y, orient) in sorted(self.macros.items()):
            if orient not in ("N", "FN"):
                self.fault(f"macro {name} is oriented {orient}, not R0 (N) or MY (FN)")
            if orient != "FN":
                continue
            west = self.box(name)
            partners = [other for other, (m, ox, oy, o) in self.macros.items()
                        if m == master and o == "N" and oy == y and ox > west[2]]
            if not partners:
                self.fault(f"macro {name} (MY) has no R0 partner east of it")
                continue
            east = min(partners, key=lambda other: self.macros[other][1])
            found.append((name, east))
        paired = {name for pair in found for name in pair}
        for name in self.macros:
            if name not in paired:
                self.fault(f"macro {name} is not in a mirrored pair")
        return found

    def macro_rows(self, pairs):
        halo = float(self.config["macro_halo"])
        for west, east in pairs:
            master = self.macros[west][0]
            left, right = self.box(west), self.box(east)
            gap = right[0] - left[2]
            need = self.channel_width(master)
            print(f"channel {west} | {east}: {gap:.2f} um, {need:.2f} um needed")
            if gap < need - 0.06:
                self.fault(f"channel between {west} and {east} is {gap:.2f} um, narrower than {need:.2f} um")
            channel = (left[2], left[1], right[0], left[3])
            area = sum(overlap(self.box(cell), channel) for cell in self.cells if self.cells[cell][1] is not None)
            share = area / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
            if share > CHANNEL_CELL_SHARE:
                self.fault(f"cells fill {100 * share:.0f}% of the channel between {west} and {east}")
        for name in self.macros:
            master, x, y, orient = self.macros[name]
            box = self.box(name)
            keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for cell, (cmaster, cx, cy, _) in self.cells.items():
                if cx is None:
                    continue
                if overlap(self.box(cell), keep) > 1e-6:
                    self.fault(f"cell {cell} lies within the {halo} um keep-out of {name}")
                    break
        core = self.design["core"]
        for name in self.macros:
            box = self.box(name)
            if box[1] > (core[1] + core[3]) / 2 + 30 and core[3] - box[3] > 0.1:
                self.fault(f"north-row macro {name} is not flush with the top of the core")
        south_east_end = max((self.box(name)[2] for name in self.macros if self.box(name)[1] < core[1] + 1), default=None)
        if south_east_end is None:
            self.fault("no macro stands on the south edge of the core")
        elif core[2] - south_east_end > SOUTH_CLEARANCE_MAX:
            self.fault(f"the south row ends {core[2] - south_east_end:.1f} um from the east edge of the core, more than "
                       f"{SOUTH_CLEARANCE_MAX} um")

    # PINS
    def pins(self):
        die = self.design["die"]
        south_west_end = min((self.box(name)[0] for name in self.macros if self.box(name)[1] < self.design["core"][1] + 1),
                             default=die[2])
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                if pin["layer"] != "M9":
                    self.fault(f"supply pin {name} is on {pin['layer']}, not on the M9 straps")
                continue
            if pin["at"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            x, y = pin["at"]
            edge = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                    "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
            wanted = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else \
                "south" if name.startswith(SOUTH) else None
            if wanted is None:
                self.fault(f"pin {name} belongs to no edge")
            elif edge != wanted:
                self.fault(f"pin {name} is on the {edge} edge, not the {wanted}")
            elif edge == "south" and x > south_west_end:
                self.fault(f"pin {name} is not west of the south macro row")
            if not layer_in(pin["layer"], self.config["min_routing_layer"], self.config["max_routing_layer"]):
                self.fault(f"signal pin {name} is on {pin['layer']}, outside {self.config['min_routing_layer']} to "
                           f"{self.config['max_routing_layer']}")
        self.pin_order()
        middle = (die[0] + die[2]) / 2
        clock, scan = self.design["pins"].get("core_clk"), self.design["pins"].get("scan_clk")
        if clock and clock["at"] and abs(clock["at"][0] - middle) > 0.05 * (die[2] - die[0]):
            self.fault(f"core_clk is {clock['at'][0] - middle:.1f} um from the middle of the south edge")
        if clock and scan and clock["at"] and scan["at"] and abs(clock["at"][0] - scan["at"][0]) > 5:
            self.fault("scan_clk is not beside core_clk")

    # PIN ORDER
    def pin_order(self):
        """Each edge holds its pins in the order of the committed pin places, which keep release 3.0's order."""
        die = self.design["die"]
        places = {}
        for line in PIN_PLACES.read_text().splitlines():
            found = re.match(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\}", line)
            if found:
                places[found[1]] = (float(found[3]), float(found[4]))
            elif line and not line.startswith("#"):
                self.fault(f"cannot read the pin places line '{line[:60]}'")
        if not places:
            self.fault(f"{PIN_PLACES.name} gives no pin places")
        for edge in ("west", "east", "south"):
            def along(at):
                return at[1] if edge in ("west", "east") else at[0]
            def on_edge(at, width, height):
                return {"west": abs(at[0]) < 0.5, "east": abs(at[0] - width) < 0.5, "south": abs(at[1]) < 0.5}[edge]
            wanted = [name for name, at in sorted(places.items(), key=lambda item: along(item[1]))
                      if on_edge(at, die[2], die[3])]
            found = [name for name, pin in sorted(((n, p) for n, p in self.design["pins"].items()
                                                   if not p["special"] and p["at"]), key=lambda item: along(item[1]["at"]))
                     if on_edge(pin["at"], die[2], die[3])]
            if wanted != found:
                first = next((index for index, (a, b) in enumerate(zip(wanted, found)) if a != b), min(len(wanted), len(found)))
                self.fault(f"the {edge} edge holds its pins out of order from place {first} "
                           f"({found[first] if first < len(found) else 'none'} where "
                           f"{wanted[first] if first < len(wanted) else 'none'} belongs)")
            print(f"pins: {len(found)} on the {edge} edge, in the order of {PIN_PLACES.name}" if wanted == found else
                  f"pins: {len(found)} on the {edge} edge, {len(wanted)} planned")

    # LAYERS
    def routing_layers(self):
        low, high = self.config["min_routing_layer"], self.config["max_routing_layer"]
        limits = ROOT / "signoff" / "dbe_slice.limits.toml"
        top = re.search(r'top_layer\s*=\s*"(\w+)"', limits.read_text())[1] if limits.exists() else "M7"
        if high != top:
            self.fault(f"the flow routes signals up to {high}, the limits allow {top}")
        if not (layer_number(low) >= 1 and layer_number(high) <= 7):
            self.fault(f"signal layers {low} to {high} are not within M1 to M7")

    # SCAN
    def chains(self):
        nets = self.design["nets"]
        pins_on = collections.defaultdict(list)
        net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
        def direction(inst, pin):
            return self.masters[self.design["components"][inst][0]]["pins"].get(pin, {}).get("direction", "")
        def master(inst):
            return self.design["components"][inst][0]
        driver = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                    driver[net] = (inst, pin)

        def clock_gates(inst):
            """Clock gates above a cell's clock pin, nearest first, then its scan clock mux or None."""
            gates = []
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                if net not in driver:
                    break
                cell, _ = driver[net]
                kind = master(cell)
                if kind.startswith("AO22"):
                    return gates + [cell]
                if kind.startswith("ICG"):
                    gates.append(cell)
                net = net_of.get((cell, "CLK" if kind.startswith("ICG") else "A"))
            return gates + [None]

        def next_stops(net, seen):
            """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
            stops = []
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
                elif inst != "PIN" and pin == "SI":
                    stops.append((inst, pin))
                elif inst != "PIN" and re.match(r"(BUF|INV)", master(inst)) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    out = net_of.get((inst, "Y"))
                    if out:
                        stops += next_stops(out, seen)
                elif inst.startswith(OUTPUT_GATE) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    if not re.match(r"AND2", master(inst)) or not from_scan_mode(net_of.get((inst, "B"))):
                        self.fault(f"{inst} is not an AND with scan_mode")
                    out = net_of.get((inst, "Y"))
                    if out:
                        stops += next_stops(out, seen)
            return stops

        def from_scan_mode(net, depth=0, inverted=False):
            """Whether a net is the scan_mode port, directly or through buffers and pairs of inverters."""
            if net is None or depth > 16:
                return False
            if ("PIN", "scan_mode") in nets.get(net, []):
                return not inverted
            cell, _ = driver.get(net, (None, None))
            if not cell or not re.match(r"(BUF|INV)", master(cell)):
                return False
            return from_scan_mode(net_of.get((cell, "A")), depth + 1, inverted ^ master(cell).startswith("INV"))

        scan_flops = {name for name, c in self.cells.items() if c[0].startswith("SDFH")}
        stitched = set()
        count = int(self.config["scan_chain_count"])
        longest = int(self.config["scan_chain_max_length"])
        first_stage = self.config["synchronizer_first_stage"]
        port_trees = self.config["scan_port_trees"].split()
        roots = set(self.config["scan_groups"].replace("{", " ").replace("}", " ").split())
        if len(port_trees) != count:
            self.fault(f"scan_port_trees names {len(port_trees)} trees for {count} chains")
        self.lengths = []
        for index in range(count):
            start = self.design["pins"].get(f"scan_in[{index}]")
            if not start:
                self.fault(f"scan_in[{index}] is missing")
                continue
            stops = next_stops(start["net"], set())
            chain, trees, branches, end = [], set(), [], None
            while len(stops) == 1 and stops[0][0] != "PIN":
                flop = stops[0][0]
                if flop in stitched:
                    self.fault(f"chain {index} runs into {flop} a second time")
                    break
                stitched.add(flop)
                chain.append(flop)
                gates = clock_gates(flop)
                trees.add(gates[-1])
                # The root branch is the first root gate or scan clock mux that the flow's scan groups name, since
                # the gates of memories and register groups hang below them
                branches.append(next((gate for gate in gates if gate in roots), gates[-1]))
                stops = next_stops(net_of.get((flop, "QN")), set())
            if len(stops) == 1 and stops[0][0] == "PIN":
                end = stops[0][1]
            if end != f"scan_out[{index}]":
                self.fault(f"chain {index} from scan_in[{index}] does not end at scan_out[{index}] "
                           f"({len(chain)} flops, then {stops[:3]})")
            if len(trees) != 1 or None in trees:
                self.fault(f"chain {index} spans the clock trees of {sorted(map(str, trees))}")
            elif index < len(port_trees) and trees != {f"u_{port_trees[index][:-4]}_clock_mux.u_mux"}:
                self.fault(f"chain {index} is on the tree of {next(iter(trees))}, not on {port_trees[index]}'s")
            if chain and re.fullmatch(first_stage.replace("*", ".*"), chain[-1]):
                self.fault(f"chain {index} ends on the synchronizer stage {chain[-1]}")
            if len(chain) > longest:
                self.fault(f"chain {index} has {len(chain)} flops, more than the {longest} allowed")
            self.lengths.append(len(chain))

            # Root branches in chain order, and the flops after which the branch changes
            changes = [place for place in range(1, len(chain)) if branches[place] != branches[place - 1]]
            flops_on = collections.Counter(branches)
            listed = ", ".join(f"{branch} ({flops_on[branch]})" for branch in dict.fromkeys(branches))
            if not changes:
                where = "no branch change"
            elif len(changes) == 1:
                where = f"branch change after flop {changes[0]} ({chain[changes[0] - 1]})"
            else:
                where = f"{len(changes)} branch changes, the first after flop {changes[0]}"
                self.fault(f"chain {index} changes root branch {len(changes)} times, after flops "
                           f"{', '.join(map(str, changes[:5]))}{' and more' if len(changes) > 5 else ''}")
            print(f"chain {index}: {len(chain)} flops, tree {' '.join(sorted(map(str, trees)))}, "
                  f"branches {listed}, {where}")
        if missing := scan_flops - stitched:
            self.fault(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def layer_number(name):
    return int(name[1:]) if name and name[0] == "M" and name[1:].isdigit() else math.inf


def layer_in(name, low, high):
    return layer_number(low) <= layer_number(name) <= layer_number(high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the placed design, or of any later stage with --chains-only")
    parser.add_argument("settings", nargs="?", default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--chains-only", action="store_true",
                        help="the chain rules alone, which hold at every stage from placement on")
    options = parser.parse_args()
    config = settings(options.settings)
    lefs = [config["tech_lef"], *config["cell_lefs"].split(), *config["macro_lefs"].split()]
    masters, layers = read_lef(lefs)

    if options.chains_only:
        try:
            floorplan = Floorplan(read_def(options.layout), masters, layers, config)
            floorplan.chains()
        except (OSError, ValueError, TypeError, KeyError) as error:
            print(f"scan chains: cannot read {options.layout} ({error!r}): FAIL")
            sys.exit(1)
        for fault in floorplan.faults:
            print(f"FAULT: {fault}")
        print(f"scan chains: {len(floorplan.lengths)} chains, longest {max(floorplan.lengths, default=0)} flops "
              f"(at most {config['scan_chain_max_length']}), {len(floorplan.faults)} faults: "
              f"{'FAIL' if floorplan.faults or not floorplan.lengths else 'PASS'}")
        sys.exit(1 if floorplan.faults or not floorplan.lengths else 0)

    floorplan = Floorplan(read_def(options.layout), masters, layers, config)
    floorplan.utilization()
    floorplan.macro_rows(floorplan.pairs())
    floorplan.pins()
    floorplan.routing_layers()
    floorplan.chains()
    for fault in floorplan.faults:
        print(f"FAULT: {fault}")
    print(f"floorplan: {len(floorplan.faults)} faults, {floorplan.outline}: {'FAIL' if floorplan.faults else 'PASS'}")
    sys.exit(1 if floorplan.faults else 0)


if __name__ == "__main__":
    main()
