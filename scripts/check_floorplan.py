#!/usr/bin/env python3
"""Hold a placed level (DEF) to the floorplan and scan targets of the specification."""

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SRAMS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]
PARTITIONS = ["sidx_composer", "sidx_slice"]

UTILIZATION = 0.66
CHANNEL_UM = 10.0
ASPECT = 1.15
SLVT_SHARE = 0.35
CHAIN_LENGTH = 400
TOP_LAYER = {"sidx_slice": 6, "sidx_composer": 6, "sidx_top": 7}
TOP_SUPPLY_LAYER = {"sidx_slice": 6, "sidx_composer": 6, "sidx_top": 9}
HALO_UM = (0.5, 0.27)
FIRST_STAGE = re.compile(r"\.stage1(\$|$)")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
REPEATING = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")
LEGAL = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.symmetry = ""


def read_lef(path, masters):
    master = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters.setdefault(words[1], Master(words[1]))
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            master = None
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master.width, master.height = float(words[1]), float(words[3])
        elif words[0] == "SYMMETRY":
            master.symmetry = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            master.pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            master.pins[pin]["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.route_layers = set()


def read_def(path):
    design = Design()
    section = None
    text = Path(path).read_text(errors="replace")
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        if section is None:
            words = stripped.split()
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", whole)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", whole)
            name = unescape(match.group(1))
            design.components[name] = {
                "master": match.group(2),
                "placed": bool(place),
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
            }
        elif section == "PINS":
            name = unescape(re.match(r"- (\S+)", whole).group(1))
            layers = re.findall(r"\+ LAYER (\S+)", whole)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", whole)
            direction = re.search(r"\+ DIRECTION (\S+)", whole)
            design.pins[name] = {
                "layers": layers,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "direction": direction.group(1) if direction else "",
                "special": "+ SPECIAL" in whole,
            }
        elif section == "NETS":
            name = unescape(re.match(r"- (\S+)", whole).group(1))
            body = whole.split("+", 1)[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
            design.nets[name] = connections
            design.route_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", whole))
        elif section == "SPECIALNETS":
            design.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", whole))
    return design


class Checker:
    def __init__(self, level, design, masters):
        self.level = level
        self.design = design
        self.masters = masters
        self.failures = 0
        self.units = design.units
        self.net_of = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.net_of[inst, pin] = net
        self.boxes = {name: self.box(name) for name in design.components}

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def master(self, inst):
        return self.masters.get(self.design.components[inst]["master"])

    def box(self, inst):
        component = self.design.components[inst]
        master = self.masters.get(component["master"])
        if master is None:
            return None
        width, height = (master.width, master.height)
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = component["x"] / self.units
        y = component["y"] / self.units
        return (x, y, x + width, y + height)

    def is_macro(self, inst):
        master = self.master(inst)
        return master is not None and master.kind.startswith("BLOCK")

    def is_physical(self, master):
        return master.kind.startswith(("CORE WELLTAP", "CORE SPACER", "ENDCAP")) or master.name.startswith(
            ("TAPCELL", "FILLER", "DECAP"))

    def driver(self, net):
        """The (instance, pin) that drives a net, or ('PIN', port) for an input port."""
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
                continue
            master = self.master(inst)
            if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    def input_pins(self, inst):
        master = self.master(inst)
        return [pin for pin, info in master.pins.items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    # utilization of a partition
    def utilization(self):
        rows = self.design.rows
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows))
        row_height = self.masters["TAPCELL_ASAP7_75t_R"].height
        core_area = (core[2] - core[0]) / self.units * ((core[3] - core[1]) / self.units + row_height)
        macro_area = 0.0
        cell_area = 0.0
        for name, component in self.design.components.items():
            master = self.masters[component["master"]]
            area = master.width * master.height
            if master.kind.startswith("BLOCK"):
                macro_area += area
            elif not master.name.startswith(("FILLER", "DECAP")):
                cell_area += area
        share = cell_area / (core_area - macro_area)
        self.report("utilization", share >= UTILIZATION,
                    f"{share:.1%} of {core_area - macro_area:.0f} um2 outside the macros holds {cell_area:.0f} um2 of cells"
                    f" (at least {UTILIZATION:.0%})")

    def slvt_share(self):
        cells = [self.design.components[name]["master"] for name in self.design.components]
        logic = [cell for cell in cells if cell in self.masters and not self.is_physical(self.masters[cell])
                 and not self.masters[cell].kind.startswith("BLOCK")]
        slvt = sum(1 for cell in logic if cell.endswith("_SL"))
        lvt = sum(1 for cell in logic if cell.endswith("_L"))
        share = slvt / max(1, len(logic))
        self.report("slvt", share <= SLVT_SHARE and lvt == 0,
                    f"{slvt} of {len(logic)} cells are SLVT ({share:.1%}, at most {SLVT_SHARE:.0%}), {lvt} LVT (none allowed)")

    def layers(self):
        pin_layers = {layer for pin in self.design.pins.values() if not pin["special"] for layer in pin["layers"]}
        supply_layers = {layer for pin in self.design.pins.values() if pin["special"] for layer in pin["layers"]}
        supply_layers |= self.design.special_layers
        highest = max((int(layer[1:]) for layer in pin_layers | self.design.route_layers), default=0)
        highest_supply = max((int(layer[1:]) for layer in supply_layers), default=0)
        self.report("layers", highest <= TOP_LAYER[self.level] and highest_supply <= TOP_SUPPLY_LAYER[self.level],
                    f"signals and pins up to M{highest} (at most M{TOP_LAYER[self.level]}), "
                    f"supplies up to M{highest_supply} (at most M{TOP_SUPPLY_LAYER[self.level]})")

    def edge(self, name):
        pin = self.design.pins[name]
        x0, y0, x1, y1 = self.design.die
        near = self.units // 2
        if pin["x"] is None:
            return "unplaced"
        if pin["y"] <= y0 + near:
            return "bottom"
        if pin["y"] >= y1 - near:
            return "top"
        if pin["x"] <= x0 + near:
            return "left"
        if pin["x"] >= x1 - near:
            return "right"
        return "inside"

    def pin_sides(self, rules):
        wrong = []
        for name, pin in self.design.pins.items():
            if pin["special"]:
                continue
            for pattern, side in rules:
                if re.match(pattern, name):
                    if self.edge(name) != side:
                        wrong.append(f"{name} on {self.edge(name)}, not {side}")
                    break
            else:
                wrong.append(f"{name} has no side")
        self.report("pin sides", not wrong, f"{len(self.design.pins)} pins; " + ("; ".join(wrong[:8]) or "each on its side"))

    def macros(self, expected):
        wrong = []
        names = sorted(name for name in self.design.components if self.is_macro(name))
        x0, y0, x1, y1 = (value / self.units for value in self.design.die)
        for name in names:
            component = self.design.components[name]
            master = self.master(name)
            box = self.boxes[name]
            if not component["placed"] or component["orient"] not in LEGAL:
                wrong.append(f"{name} unplaced or in {component['orient']}")
            if component["orient"] in ("W", "E", "FW", "FE") and "R90" not in master.symmetry:
                wrong.append(f"{name} turned, which {master.name} does not allow")
            if box[0] < x0 or box[1] < y0 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
                wrong.append(f"{name} leaves the die")
            for pattern, orient in expected:
                if re.search(pattern, name) and component["orient"] != orient:
                    wrong.append(f"{name} in {component['orient']}, not {orient}")
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = self.boxes[first], self.boxes[second]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    wrong.append(f"{first} overlaps {second}")
        self.report("macros", not wrong, f"{len(names)} macros; " + ("; ".join(wrong[:8]) or "placed, legal and apart"))
        return names

    def keep_outs(self, macros):
        """No cell within a macro's halo, and a clear channel in front of each sram's pin edge."""
        halo_x, halo_y = HALO_UM
        inside = []
        cells = [(name, box) for name, box in self.boxes.items() if box and not self.is_macro(name)]
        cells.sort(key=lambda item: item[1][0])
        starts = [box[0] for _, box in cells]
        for macro in macros:
            mx0, my0, mx1, my1 = self.boxes[macro]
            zone = (mx0 - halo_x + 1e-3, my0 - halo_y + 1e-3, mx1 + halo_x - 1e-3, my1 + halo_y - 1e-3)
            last = bisect.bisect_right(starts, zone[2])
            for name, box in cells[:last]:
                if box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                    inside.append(f"{name} in the keep-out of {macro}")
        blocked = []
        for macro in macros:
            master = self.master(macro)
            if master.name not in SRAMS:
                continue
            component = self.design.components[macro]
            mx0, my0, mx1, my1 = self.boxes[macro]
            facing_east = component["orient"] in ("FN", "S")
            front = (mx1, my0 + 1, mx1 + 2, my1 - 1) if facing_east else (mx0 - 2, my0 + 1, mx0, my1 - 1)
            for other in macros:
                if other == macro:
                    continue
                ox0, oy0, ox1, oy1 = self.boxes[other]
                if ox0 < front[2] and front[0] < ox1 and oy0 < front[3] and front[1] < oy1:
                    blocked.append(f"{macro} pins face {other}")
        self.report("keep-outs", not inside and not blocked,
                    f"{len(inside)} cells in halos, {len(blocked)} pin edges blocked; " + "; ".join((inside + blocked)[:6]))

    def clock_root(self, inst):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inst = driver[0]
            master = self.master(inst)
            pin = "CLK" if "CLK" in master.pins else "A"
            if pin not in master.pins:
                return None
        return None

    def scan_chains(self, indices):
        components = self.design.components
        flops = {name for name, component in components.items() if FLOP.match(component["master"])}
        plain = sorted(name for name in flops if not components[name]["master"].startswith("SDF"))

        def passing(inst):
            master = self.master(inst) if inst != "PIN" else None
            return master is not None and (PASSING.match(master.name) or INVERTING.match(master.name))

        def ahead(net):
            """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
            found, ports, todo, done = [], [], [net], set()
            while todo:
                current = todo.pop()
                if current is None or current in done:
                    continue
                done.add(current)
                for inst, pin in self.design.nets.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        ports.append(pin)
                    elif pin == "SI" and inst in flops:
                        found.append(inst)
                    elif pin == "A" and passing(inst):
                        todo.append(self.net_of.get((inst, "Y")))
            return found, ports

        problems = []
        seen = set()
        lengths = []
        for index in indices:
            port = f"scan_in[{index}]"
            net = next((net for net, connections in self.design.nets.items() if ("PIN", port) in connections), None)
            chain = []
            end = []
            while net is not None and len(chain) <= len(flops):
                nexts, end = ahead(net)
                if len(nexts) > 1:
                    problems.append(f"{port}: net {net} feeds {len(nexts)} scan inputs")
                    break
                if not nexts:
                    break
                chain.append(nexts[0])
                net = self.net_of.get((nexts[0], "QN"))
            end = end[0] if len(end) == 1 else None
            if not chain:
                problems.append(f"{port} starts no chain")
                continue
            if end != f"scan_out[{index}]":
                problems.append(f"{port} ends at {end or 'no port'}, not scan_out[{index}]")
            if len(chain) > CHAIN_LENGTH:
                problems.append(f"{port} holds {len(chain)} flops")
            if FIRST_STAGE.search(chain[-1]):
                problems.append(f"{port} ends on the synchronizer stage {chain[-1]}")
            clocks = {self.clock_root(inst) for inst in chain}
            if len(clocks) != 1:
                problems.append(f"{port} mixes clocks {sorted(map(str, clocks))}")
            twice = seen.intersection(chain)
            if twice:
                problems.append(f"{port} shares {len(twice)} flops with another chain")
            seen.update(chain)
            lengths.append(len(chain))
        missing = flops - seen
        if missing:
            problems.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
        if plain:
            problems.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")
        detail = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops over {len(flops)} flops"
        self.report("scan chains", not problems, detail + ("; " + "; ".join(problems[:6]) if problems else ""))

    def one_gate(self):
        """Every sram input is driven through buffers by one gate whose inputs come from flops or ports."""
        def back(net, repeaters=PASSING):
            for _ in range(32):
                driver = self.driver(net) if net else None
                if driver is None or driver[0] == "PIN":
                    return driver
                master = self.master(driver[0])
                if not repeaters.match(master.name):
                    return driver
                net = self.net_of.get((driver[0], "A"))
            return None

        def static_or_flop(driver):
            if driver is None:
                return False
            if driver[0] == "PIN":
                return True
            name = self.master(driver[0]).name
            if FLOP.match(name) or name.startswith("TIE"):
                return True
            if INVERTING.match(name):
                # an inverter straight after a flop gives its true output, since the scan flops have only QN
                source = driver
                while source and source[0] != "PIN" and INVERTING.match(self.master(source[0]).name):
                    source = back(self.net_of.get((source[0], "A")))
                return source is not None and (source[0] == "PIN" or FLOP.match(self.master(source[0]).name) is not None)
            return False

        wrong = []
        checked = 0
        for macro in (name for name in self.design.components if self.is_macro(name)):
            if self.master(macro).name not in SRAMS:
                continue
            for pin in self.input_pins(macro):
                if pin == "clk":
                    continue
                checked += 1
                # inverter pairs that repair puts on a long wire count as buffers
                gate = back(self.net_of.get((macro, pin)), REPEATING)
                if gate is None or gate[0] == "PIN":
                    wrong.append(f"{macro}/{pin} has no gate before it")
                    continue
                gate_master = self.master(gate[0])
                if FLOP.match(gate_master.name):
                    wrong.append(f"{macro}/{pin} is driven by a flop with no gate")
                    continue
                for gate_pin in self.input_pins(gate[0]):
                    if not static_or_flop(back(self.net_of.get((gate[0], gate_pin)))):
                        wrong.append(f"{macro}/{pin}: {gate[0]}/{gate_pin} comes from logic")
                        break
        self.report("one gate", not wrong and checked > 0,
                    f"{checked} sram inputs; " + ("; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
                                                  if wrong else "each behind exactly one gate"))

    def channels(self):
        blocks = {name: self.boxes[name] for name in self.design.components if self.master(name).name in PARTITIONS}
        gaps = []
        names = sorted(blocks)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = blocks[first], blocks[second]
                if a[1] < b[3] and b[1] < a[3]:
                    gap = max(b[0] - a[2], a[0] - b[2])
                    if gap >= 0 and not any(third not in (first, second) and min(a[2], b[2]) <= blocks[third][0]
                                            and blocks[third][2] <= max(a[0], b[0]) and blocks[third][1] < min(a[3], b[3])
                                            and max(a[1], b[1]) < blocks[third][3] for third in names):
                        gaps.append((gap, first, second, "beside"))
                if a[0] < b[2] and b[0] < a[2]:
                    gap = max(b[1] - a[3], a[1] - b[3])
                    spine = {first, second} in ({"u_slice0", "u_slice2"}, {"u_slice1", "u_slice3"})
                    if gap >= 0 and not spine:
                        gaps.append((gap, first, second, "above"))
        wide = [f"{first} and {second} {gap:.2f} um apart" for gap, first, second, _ in gaps if gap > CHANNEL_UM]
        self.report("channels", not wide and bool(gaps),
                    "; ".join(f"{first}-{second} {gap:.2f} um" for gap, first, second, _ in gaps) + " (at most 10 um)")

    def aspect(self):
        x0, y0, x1, y1 = self.design.die
        width, height = (x1 - x0) / self.units, (y1 - y0) / self.units
        ratio = max(width, height) / min(width, height)
        self.report("aspect", ratio <= ASPECT, f"{width:.2f} x {height:.2f} um, {ratio:.3f} (at most {ASPECT})")

    def placed(self):
        unplaced = [name for name, component in self.design.components.items() if not component["placed"]]
        self.report("placed", not unplaced, f"{len(self.design.components)} instances, {len(unplaced)} unplaced")


def package_chains(name):
    """A chain count of the design's package, such as TOP_CHAINS."""
    return int(re.search(rf"\b{name}\s*=\s*(\d+)", Path("rtl/sidx_pkg.sv").read_text()).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--chains", type=int, help="scan chains of the level's own flops")
    parser.add_argument("--build", default="build", help="folder of the partitions' abstracts")
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters = {}
    lefs = [PLATFORM / "lef" / name for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                                                 "asap7sc7p5t_28_L_1x_220121a.lef")]
    lefs += [PLATFORM / "lef" / f"{name}.lef" for name in SRAMS]
    if args.level == "sidx_top":
        lefs += [Path(args.build) / name / f"{name}.lef" for name in PARTITIONS]
    for lef in lefs + [Path(path) for path in args.lef]:
        read_lef(lef, masters)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design.components.values()} - masters.keys())
    if unknown:
        sys.exit(f"FAIL: no LEF gives {', '.join(unknown[:5])}")
    checker = Checker(args.level, design, masters)

    checker.placed()
    checker.slvt_share()
    checker.layers()
    if args.level == "sidx_slice":
        checker.utilization()
        checker.pin_sides([(r".*", "bottom")])
        macros = checker.macros([(r"u_expiry\d", "N")])
        strike = {name: design.components[name]["orient"] for name in macros if "u_strike" in name}
        left = [name for name in strike if re.search(r"_b[02]_", name)]
        wrong = [name for name in strike if strike[name] != ("FN" if name in left else "N")]
        checker.report("pairs", not wrong, "the left macro of each pair mirrored, both pin edges on the channel"
                       if not wrong else f"{len(wrong)} strike macros turned the wrong way, such as {wrong[0]}")
        checker.keep_outs(macros)
        checker.scan_chains(range(args.chains or package_chains("SLICE_CHAINS")))
        checker.one_gate()
    elif args.level == "sidx_composer":
        checker.utilization()
        checker.pin_sides([(r"beat_(valid|data|msg_|ready)", "left"), (r".*", "right")])
        macros = checker.macros([(r"u_root_b\d_w\d", "FN")])
        checker.keep_outs(macros)
        checker.scan_chains(range(args.chains or package_chains("COMPOSER_CHAINS")))
        checker.one_gate()
    else:
        checker.aspect()
        checker.channels()
        checker.pin_sides([(r"beat_", "left"), (r"res_", "right"), (r"(reg_|scan_|clk$|rst_n$)", "bottom")])
        checker.macros([(r"u_slice[01]$", "N"), (r"u_slice[23]$", "FS"), (r"u_composer$", "N")])
        ports = sum(1 for name in design.pins if name.startswith("scan_in"))
        own = args.chains or package_chains("TOP_CHAINS")
        checker.scan_chains(range(ports - own, ports))

    print(f"{checker.failures} check(s) failed" if checker.failures else "all checks passed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
