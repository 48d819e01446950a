import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PARTITIONS = ("sketch_row", "flow_cache")
LEVELS = PARTITIONS + ("hhm_top",)
TARGET_UTILIZATION = {"sketch_row": 0.52, "flow_cache": 0.54}
UTILIZATION_TOLERANCE = 0.03       # the flow rounds the outline to its grid
SRAMS = {"sketch_row": 16, "flow_cache": 8}
DIE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
CHANNEL_LIMIT_UM = 12.0
SIGNAL_TOP_LAYER = {"sketch_row": "M6", "flow_cache": "M6", "hhm_top": "M7"}
PARTITION_SUPPLY_LAYER = "M6"
TOP_SUPPLY_LAYERS = ("M8", "M9")
CLOCK_AND_RESET_PORTS = ("clk", "rst_n", "pclk", "presetn")
MIDDLE_OF_EDGE = (0.4, 0.6)
PLACED = ("PLACED", "LOCKED", "FIRM", "COVER")

# Top chains as (chain, partition instance, chain inside it), with no instance for the top's own chains
TOP_CHAINS = [(2 * row + chain, f"u_row{row}", chain) for row in range(4) for chain in range(2)]
TOP_CHAINS += [(8, "u_cache", 0), (9, "u_cache", 1), (10, None, None), (11, None, None)]
SYNCHRONISER_FIRST_STAGE = r"stage\[0\](_reg)?"


class Unreadable(Exception):
    pass


# CELL KINDS
def cell_kind(master, master_type):
    if master_type == "BLOCK":
        return "block"
    if master_type == "CORE_WELLTAP":
        return "tap"
    patterns = [
        ("asynchronous flop", r"(DFFASRHQN|ASYNC_DFF)"),
        ("scan flop", r"SDF[HL]x"),
        ("flop", r"DFF[HL]Qx|DFF[HL]QNx"),
        ("latch", r"D[HL]Lx"),
        ("buffer", r"(BUFx|HB\dx|INVx|CKINVDCx)"),
        ("tie", r"TIE(HI|LO)x"),
        ("clock gate", r"ICGx"),
    ]
    for kind, pattern in patterns:
        if re.match(pattern, master):
            return kind
    return "logic"


def plain(name):
    return name.replace("\\", "")


# DATABASE DUMP
class Design:
    def __init__(self):
        self.settings = {}
        self.settings_errors = []
        self.errors = []
        self.units = None
        self.die = None
        self.core = None
        self.layers = {}
        self.masters = {}
        self.insts = {}
        self.halos = {}
        self.terms = defaultdict(dict)
        self.block_pins = defaultdict(list)
        self.rows = []
        self.blockages = []
        self.ports = {}
        self.pins = defaultdict(list)
        self.supply = defaultdict(dict)

    def um(self, value):
        return value / self.units

    def box_um(self, box):
        return tuple(self.um(value) for value in box)

    def kind(self, inst):
        master = self.insts[inst]["master"]
        return cell_kind(master, self.masters[master][0])


RECORDS = {
    "setting": r"setting (\S+) ?(.*)",
    "error": r"error (.*)",
    "units": r"units (\d+)",
    "die": r"die (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "core": r"core (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "layer": r"layer (\S+) (\d+) (\S+)",
    "master": r"master (\S+) (\S+) (\d+) (\d+)",
    "inst": r"inst (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "halo": r"halo (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "term": r"term (\S+) (\S+) (\S+) (\S+)",
    "blockpin": r"blockpin (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "row": r"row (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "blockage": r"blockage (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "port": r"port (\S+) (\S+) (\S+) (\S+) (\d+)",
    "pin": r"pin (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "supply": r"supply (\S+) (\S+) (\d+)",
    "end": r"end",
}


def read_dump(path):
    design = Design()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = re.fullmatch(RECORDS[key], line) if key in RECORDS else None
        if not match:
            design.errors.append(f"dump line {number} not understood: {line[:80]}")
            continue
        fields = match.groups()
        if key == "setting":
            design.settings[fields[0]] = fields[1]
        elif key == "error":
            design.settings_errors.append(fields[0])
        elif key == "units":
            design.units = int(fields[0])
        elif key in ("die", "core"):
            setattr(design, key, tuple(int(value) for value in fields))
        elif key == "layer":
            design.layers[fields[0]] = int(fields[1])
        elif key == "master":
            design.masters[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
        elif key == "inst":
            design.insts[fields[0]] = {
                "master": fields[1],
                "orient": fields[2],
                "status": fields[3],
                "box": tuple(int(value) for value in fields[4:]),
            }
        elif key == "halo":
            design.halos[fields[0]] = tuple(int(value) for value in fields[1:])
        elif key == "term":
            design.terms[fields[0]][plain(fields[1])] = (fields[2], fields[3])
        elif key == "blockpin":
            design.block_pins[fields[0]].append((plain(fields[1]), tuple(int(value) for value in fields[2:])))
        elif key == "row":
            design.rows.append(tuple(int(value) for value in fields[1:]))
        elif key == "blockage":
            design.blockages.append(tuple(int(value) for value in fields))
        elif key == "port":
            design.ports[plain(fields[0])] = {"type": fields[1], "io": fields[2], "net": fields[3]}
        elif key == "pin":
            design.pins[plain(fields[0])].append((fields[1], tuple(int(value) for value in fields[2:])))
        elif key == "supply":
            design.supply[fields[0]][fields[1]] = int(fields[2])
        elif key == "end":
            ended = True
    if not ended:
        design.errors.append("dump is incomplete")
    for name in ("units", "die", "core"):
        if getattr(design, name) is None:
            design.errors.append(f"dump has no {name}")
    for inst, record in design.insts.items():
        if record["master"] not in design.masters:
            design.errors.append(f"instance {plain(inst)} has unknown master {record['master']}")
    return design


def dump_database(level, database, keep):
    if keep:
        dump = Path(keep).resolve()
    else:
        handle, path = tempfile.mkstemp(prefix=f"floorplan_{level}_", suffix=".txt")
        os.close(handle)
        dump = Path(path)
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DB=str(database), CHECK_DUMP=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "checks/floorplan_dump.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad took over 900 s on {database}")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise Unreadable(f"openroad failed on {database}: " + " | ".join(tail))
    design = read_dump(dump)
    if not keep:
        dump.unlink()
    return design


# NETLIST
NETLIST_LINES = [
    r"/\*.*\*/",
    r"module \S+\(.*",
    r"\s*,.*",
    r"\s*(input|output|inout|wire|reg)\b.*;",
    r"\s*assign .*;",
    r"\s*\.\S+\(.*\),?",
    r"\s*\);",
    r"endmodule",
]


def read_netlist(path):
    modules = {}
    module = None
    errors = []
    header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if header:
            header = not line.rstrip().endswith(");")
            continue
        if line.startswith("module "):
            module = line.split()[1].split("(")[0]
            modules[module] = defaultdict(int)
            header = not line.rstrip().endswith(");")
            continue
        instance = re.fullmatch(r"\s+([A-Za-z_][\w$]*|\\\S+)\s+([A-Za-z_][\w$]*|\\\S+)\s*\(", line)
        if instance and module:
            modules[module][instance.group(1)] += 1
            continue
        if any(re.fullmatch(pattern, line) for pattern in NETLIST_LINES):
            continue
        errors.append(f"{path} line {number} not understood: {line.strip()[:80]}")
    return modules, errors


def flatten_counts(modules, top, counts=None, factor=1):
    counts = defaultdict(int) if counts is None else counts
    for master, number in modules.get(top, {}).items():
        if master in modules and modules[master]:
            flatten_counts(modules, master, counts, factor * number)
        else:
            counts[master] += factor * number
    return counts


# GEOMETRY
def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def edges_of(box, outline):
    edges = set()
    if box[0] == outline[0]:
        edges.add("west")
    if box[2] == outline[2]:
        edges.add("east")
    if box[1] == outline[1]:
        edges.add("south")
    if box[3] == outline[3]:
        edges.add("north")
    return edges


def matches(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


# ITEMS
class Check:
    def __init__(self, level, design, netlist, netlist_errors, root):
        self.level = level
        self.design = design
        self.netlist = netlist
        self.netlist_errors = netlist_errors
        self.root = root

    def setting(self, name):
        if self.design.settings_errors:
            raise Unreadable(f"flow settings not read: {self.design.settings_errors[0]}")
        if name not in self.design.settings:
            raise Unreadable(f"flow/{self.level}/setup.tcl sets no {name}")
        return self.design.settings[name]

    def macros(self):
        return sorted(name for name in self.design.insts if self.design.kind(name) == "block")

    def utilization(self):
        design = self.design
        target = TARGET_UTILIZATION[self.level]
        if self.netlist is None:
            raise Unreadable("no synthesised netlist")
        if self.netlist_errors:
            return False, f"netlist not read ({len(self.netlist_errors)} lines)", self.netlist_errors
        counts = flatten_counts(self.netlist, self.level)
        if not counts:
            raise Unreadable(f"netlist has no module {self.level} with cells")
        cell_area = 0.0
        netlist_macros = 0
        unknown = []
        for master, number in counts.items():
            if master not in design.masters:
                unknown.append(f"{master} ({number})")
                continue
            master_type, width, height = design.masters[master]
            if master_type == "BLOCK":
                netlist_macros += number
            else:
                cell_area += number * design.um(width) * design.um(height)
        if unknown:
            return False, f"{len(unknown)} netlist cells unknown to the database", unknown
        macros = self.macros()
        taps = [name for name in design.insts if design.kind(name) == "tap"]
        macro_area = sum(self.area(name) for name in macros)
        tap_area = sum(self.area(name) for name in taps)
        core = design.box_um(design.core)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = (cell_area + tap_area + macro_area) / core_area
        setting = float(self.setting("core_utilization"))
        figure = (f"{100 * value:.1f}% (target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points, "
                  f"flow setting {100 * setting:.0f}%; cells {cell_area:.1f} + taps {tap_area:.1f} + macros "
                  f"{macro_area:.1f} um2 over core {core_area:.1f} um2)")
        problems = []
        if abs(setting - target) > 1e-9:
            problems.append(f"the flow sizes the core for {100 * setting:.1f}%, not {100 * target:.0f}%")
        if netlist_macros != len(macros):
            problems.append(f"netlist has {netlist_macros} macros, the database {len(macros)}")
        if abs(value - target) > UTILIZATION_TOLERANCE:
            problems.append(f"{100 * value:.1f}% is outside the tolerance")
        return not problems, figure, problems

    def area(self, inst):
        box = self.design.box_um(self.design.insts[inst]["box"])
        return (box[2] - box[0]) * (box[3] - box[1])

    def keepouts(self):
        design = self.design
        halo_x = float(self.setting("macro_halo_x"))
        halo_y = float(self.setting("macro_halo_y"))
        macros = self.macros()
        if not macros:
            raise Unreadable("no macros in the database")
        if halo_x <= 0 or halo_y <= 0:
            return False, f"halo {halo_x} x {halo_y} um", ["the flow sets no keep-out around the macros"]
        dx = round(halo_x * design.units)
        dy = round(halo_y * design.units)
        zones = {}
        for name in macros:
            box = design.insts[name]["box"]
            zones[name] = (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)
        problems = []
        for row in design.rows:
            for name, zone in zones.items():
                if overlaps(row, zone):
                    problems.append(f"row at y {design.um(row[1]):.3f} um reaches into the keep-out of {plain(name)}")

        # Global placement ignores the cut rows, so cells are judged only once every placed cell stands on a row.
        row_heights = {row[1] for row in design.rows}
        placed = [inst for inst, record in design.insts.items()
                  if design.kind(inst) != "block" and record["status"] in PLACED]
        off_rows = sum(1 for inst in placed if design.insts[inst]["box"][1] not in row_heights)
        cells = 0
        if not off_rows:
            for inst in placed:
                for name, zone in zones.items():
                    if overlaps(design.insts[inst]["box"], zone):
                        cells += 1
                        problems.append(f"{plain(inst)} lies in the keep-out of {plain(name)}")
        figure = f"{len(macros)} macros, halo {halo_x} x {halo_y} um, {len(design.rows)} rows"
        if off_rows:
            figure += f" checked, cells not legalized yet ({off_rows} of {len(placed)} off the rows)"
        else:
            figure += f" and {len(placed)} placed cells checked, {cells} cells inside"
        if design.halos or design.blockages:
            figure += f"; {len(design.halos)} instance halos and {len(design.blockages)} blockages also set"
        return not problems, figure, problems

    def pin_groups(self):
        if self.level == "sketch_row":
            return [("op_", [r"op_.*"], "south"), ("cnt_/ep_/cfg_", [r"cnt_.*", r"ep_.*", r"cfg_.*"], "north")]
        if self.level == "flow_cache":
            return [("lk_", [r"lk_.*"], "west")]
        return [
            ("desc_", [r"desc_.*"], "west"),
            ("mir_", [r"mir_.*"], "east"),
            ("apb_", [r"apb_.*"], "south"),
            # Each partition's scan ports stand beside its scan pins: the north rows' chains (0 to 3) on the north
            # edge, the rest with scan_en and test_mode on the south edge.
            ("north rows' scan_", [r"scan_(in|out)\[[0-3]\]"], "north"),
            ("scan_/test_mode", [r"scan_(in|out)\[([4-9]|1[01])\]", r"scan_en", r"test_mode"], "south"),
            ("clk/rst_n/pclk/presetn", [re.escape(name) for name in CLOCK_AND_RESET_PORTS], "south"),
        ]

    def pin_sides(self):
        design = self.design
        problems = []
        figures = []
        for label, patterns, edge in self.pin_groups():
            names = sorted(name for name in design.ports if matches(name, patterns))
            if not names:
                problems.append(f"no {label} ports")
                continue
            wrong = []
            for name in names:
                boxes = [box for layer, box in design.pins.get(name, [])]
                if not boxes:
                    wrong.append(f"{name} has no pin shape")
                    continue
                sides = set.union(*(edges_of(box, design.die) for box in boxes))
                if edge not in sides:
                    wrong.append(f"{name} on {', '.join(sorted(sides)) or 'no edge'}")
            figures.append(f"{label} {len(names) - len(wrong)}/{len(names)} {edge}")
            problems += wrong
        if self.level == "hhm_top":
            die = design.die
            low = die[0] + MIDDLE_OF_EDGE[0] * (die[2] - die[0])
            high = die[0] + MIDDLE_OF_EDGE[1] * (die[2] - die[0])
            for name in CLOCK_AND_RESET_PORTS:
                for layer, box in design.pins.get(name, []):
                    centre = (box[0] + box[2]) / 2
                    if not low <= centre <= high:
                        problems.append(f"{name} at x {design.um(centre):.1f} um, outside the middle of the south edge "
                                        f"({design.um(low):.1f} to {design.um(high):.1f} um)")
            figures.append(self.partition_pin_sides(problems))
        return not problems, ", ".join(figures), problems

    def partition_pin_sides(self, problems):
        design = self.design
        partitions = self.partitions()
        rows = [name for name in partitions if name.startswith("u_row")]
        if rows != ["u_row0", "u_row1", "u_row2", "u_row3"]:
            problems.append(f"row instances {', '.join(rows) or 'none'}, u_row0 to u_row3 expected")
            return "partition pins not judged"
        north = min(design.insts[name]["box"][1] for name in ("u_row0", "u_row1"))
        south = max(design.insts[name]["box"][3] for name in ("u_row2", "u_row3"))
        middle = (north + south) / 2
        groups = []
        for name in rows:
            box = design.insts[name]["box"]
            facing = "south" if box[1] >= middle else "north"
            outer = "north" if facing == "south" else "south"
            groups.append((name, [r"op_.*"], facing))
            groups.append((name, [r"cnt_.*", r"ep_.*", r"cfg_.*"], outer))
        if "u_cache" in partitions:
            groups.append(("u_cache", [r"lk_.*"], "west"))
        placed = 0
        for name, patterns, edge in groups:
            box = design.insts[name]["box"]
            pins = [(pin, shape) for pin, shape in design.block_pins.get(name, []) if matches(pin, patterns)]
            if not pins:
                problems.append(f"{name} has no pins matching {' '.join(patterns)}")
            for pin, shape in pins:
                if edge not in edges_of(shape, box):
                    problems.append(f"{name}/{pin} is not on the instance's {edge} edge")
                else:
                    placed += 1
        return f"{placed} partition pins on their channel edges"

    def srams(self):
        design = self.design
        macros = self.macros()
        expected = SRAMS[self.level]
        core = design.core
        problems = []
        if len(macros) != expected:
            problems.append(f"{len(macros)} SRAMs, {expected} expected")
        strips = {"south": [], "north": []}
        for name in macros:
            box = design.insts[name]["box"]
            if box[1] == core[1]:
                strips["south"].append(name)
            elif box[3] == core[3]:
                strips["north"].append(name)
            else:
                problems.append(f"{plain(name)} is flush with neither the south nor the north core edge")
        channels = []
        pairs = 0
        for strip, names in strips.items():
            if len(names) != expected // 2:
                problems.append(f"{len(names)} SRAMs in the {strip} strip, {expected // 2} expected")
            names.sort(key=lambda name: design.insts[name]["box"][0])
            index = 0
            while index < len(names):
                left = names[index]
                right = names[index + 1] if index + 1 < len(names) else None
                if design.insts[left]["orient"] != "MY" or not right or design.insts[right]["orient"] != "R0":
                    problems.append(f"{plain(left)} ({design.insts[left]['orient']}) is not in an MY beside R0 pair")
                    index += 1
                    continue
                index += 2
                channel = design.insts[right]["box"][0] - design.insts[left]["box"][2]
                if channel < 0:
                    problems.append(f"{plain(left)} overlaps {plain(right)}")
                elif not self.pins_face(left, "east") or not self.pins_face(right, "west"):
                    problems.append(f"the pins of {plain(left)} and {plain(right)} do not face their channel")
                else:
                    channels.append(design.um(channel))
                    pairs += 1
        figure = (f"{len(macros)} SRAMs, {len(strips['south'])} flush south and {len(strips['north'])} flush north, "
                  f"{pairs} facing pairs MY|R0")
        if channels:
            figure += f", pin channels {min(channels):.2f} to {max(channels):.2f} um"
        return not problems, figure, problems

    def pins_face(self, inst, side):
        box = self.design.insts[inst]["box"]
        shapes = [shape for pin, shape in self.design.block_pins.get(inst, [])]
        if not shapes:
            return False
        centre = (box[0] + box[2]) / 2
        if side == "east":
            return all(shape[0] > centre for shape in shapes)
        return all(shape[2] < centre for shape in shapes)

    def partitions(self):
        return sorted(name for name in self.macros() if self.design.insts[name]["master"] in PARTITIONS)

    def aspect(self):
        die = self.design.box_um(self.design.die)
        width = die[2] - die[0]
        height = die[3] - die[1]
        ratio = width / height
        figure = f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1 (target 2:1 +- {ASPECT_TOLERANCE})"
        return abs(ratio - DIE_ASPECT) <= ASPECT_TOLERANCE, figure, []

    def channels(self):
        design = self.design
        partitions = self.partitions()
        expected = ["u_cache", "u_row0", "u_row1", "u_row2", "u_row3"]
        if partitions != expected:
            raise Unreadable(f"partition instances {', '.join(partitions) or 'none'}, {', '.join(expected)} expected")
        boxes = {name: design.insts[name]["box"] for name in partitions}
        gaps = []
        problems = []
        for index, first in enumerate(partitions):
            for second in partitions[index + 1:]:
                a = boxes[first]
                b = boxes[second]
                if overlaps(a, b):
                    problems.append(f"{first} overlaps {second}")
                    continue
                if min(a[3], b[3]) > max(a[1], b[1]):
                    gap = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                    width = design.um(gap[2] - gap[0])
                elif min(a[2], b[2]) > max(a[0], b[0]):
                    gap = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                    width = design.um(gap[3] - gap[1])
                else:
                    continue

                # A third partition between the two means they are not neighbours.
                if any(overlaps(gap, boxes[other]) for other in partitions if other not in (first, second)):
                    continue
                gaps.append((first, second, width))
                if width > CHANNEL_LIMIT_UM:
                    problems.append(f"{first} to {second} {width:.3f} um")
        if not gaps:
            problems.append("no neighbouring partitions found")
        figure = ", ".join(f"{first}-{second} {width:.2f} um" for first, second, width in gaps)
        return not problems, f"{figure} (limit {CHANNEL_LIMIT_UM:.0f} um)", problems

    def placement(self):
        design = self.design
        expected = {"u_row0": "R0", "u_row1": "R0", "u_row2": "MX", "u_row3": "MX", "u_cache": None}
        missing = [name for name in expected if name not in design.insts]
        if missing:
            raise Unreadable(f"{', '.join(missing)} missing")
        figure = ", ".join(f"{name} {design.insts[name]['orient']}" for name in expected)
        problems = []
        for name, orient in expected.items():
            if orient and design.insts[name]["orient"] != orient:
                problems.append(f"{name} is {design.insts[name]['orient']}, {orient} expected")

        # Rows two by two in the west, the cache in the north-east
        boxes = {name: design.box_um(design.insts[name]["box"]) for name in expected}
        if min(boxes["u_row0"][1], boxes["u_row1"][1]) < max(boxes["u_row2"][3], boxes["u_row3"][3]):
            problems.append("u_row0 and u_row1 are not north of u_row2 and u_row3")
        rows_east = max(box[2] for name, box in boxes.items() if name.startswith("u_row"))
        die = design.box_um(design.die)
        if boxes["u_cache"][0] < rows_east:
            problems.append("u_cache is not east of the rows")
        if (boxes["u_cache"][1] + boxes["u_cache"][3]) / 2 < (die[1] + die[3]) / 2:
            problems.append("u_cache is not in the north half")
        return not problems, figure, problems

    def layers(self):
        design = self.design
        top = SIGNAL_TOP_LAYER[self.level]
        top_level = design.layers[top]
        problems = []
        figures = []

        # Flow setting
        found = self.routing_layer_settings()
        if not found:
            problems.append("the flow sets no signal routing layers (set_routing_layers -signal) yet")
        for place, low, high in found:
            figures.append(f"{place}: signal {low}-{high}")
            if high != top:
                problems.append(f"{place} routes signals up to {high}, {top} expected")

        # Signal pins
        high_pins = []
        for name, port in design.ports.items():
            if port["type"] in ("POWER", "GROUND"):
                continue
            for layer, box in design.pins.get(name, []):
                if design.layers.get(layer, 99) > top_level:
                    high_pins.append(f"{name} on {layer}")
        figures.append(f"{len(high_pins)} signal pins above {top}")
        problems += high_pins

        # Supply
        supplies = [name for name, port in design.ports.items() if port["type"] in ("POWER", "GROUND")]
        if self.level in PARTITIONS:
            if not supplies:
                problems.append("no supply pins")
            for name in sorted(supplies):
                layers = sorted({layer for layer, box in design.pins.get(name, [])})
                figures.append(f"{name} pins on {', '.join(layers) or 'no layer'}")
                if layers != [PARTITION_SUPPLY_LAYER]:
                    problems.append(f"supply pins of {name} on {', '.join(layers) or 'no layer'}, "
                                    f"only {PARTITION_SUPPLY_LAYER} expected")
        else:
            nets = sorted(design.supply)
            if not nets:
                problems.append("no supply wiring")
            for net in nets:
                layers = [layer for layer in TOP_SUPPLY_LAYERS if design.supply[net].get(layer)]
                figures.append(f"{net} straps on {', '.join(layers) or 'neither ' + ' nor '.join(TOP_SUPPLY_LAYERS)}")
                if len(layers) != len(TOP_SUPPLY_LAYERS):
                    problems.append(f"{net} needs straps on {' and '.join(TOP_SUPPLY_LAYERS)}")
        return not problems, "; ".join(figures), problems

    def routing_layer_settings(self):
        found = []
        files = sorted((self.root / "flow" / "lib").glob("*.tcl")) + sorted((self.root / "flow" / "stages").glob("*.tcl"))
        files += sorted((self.root / "flow" / self.level).glob("*.tcl"))
        for path in files:
            for number, line in enumerate(path.read_text().splitlines(), 1):
                code = line.split("#", 1)[0]
                if "set_routing_layers" not in code:
                    continue
                match = re.search(r"-signal\s+(\S+)", code)
                if not match:
                    continue
                text = re.sub(r"\$\{?(\w+)\}?", lambda m: self.design.settings.get(m.group(1), m.group(0)),
                              match.group(1).strip("{}\""))
                place = f"{path.relative_to(self.root)}:{number}"
                # The global route stage may reach a guard layer above the level's own range, given no capacity
                # there (route_guard_layer), so that the router keeps the top layer open over the blocks.
                if "$route_guard_layer" in code:
                    if not self.design.settings.get("route_guard_layer"):
                        continue
                    if re.search(r"set_global_routing_layer_adjustment\s+\$route_guard_layer\s+1\.0", path.read_text()):
                        continue
                    found.append((place, "guard", "a guard layer without zero capacity"))
                    continue
                bounds = text.split("-")
                if len(bounds) != 2 or "$" in text:
                    found.append((place, text, "unresolved"))
                else:
                    found.append((place, bounds[0], bounds[1]))
        return found

    # SCAN CHAINS
    def source(self, net):
        """First chain element behind a net, through buffers and lock-up latches, and the latches passed."""
        design = self.design
        latches = []
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), latches
            inst, pin = driver
            if inst is None:
                return ("port", pin), latches
            kind = design.kind(inst)
            if kind == "buffer":
                inputs = [term[1] for name, term in design.terms[inst].items() if term[0] == "INPUT"]
                if len(inputs) != 1:
                    return ("logic", inst), latches
                net = inputs[0]
            elif kind == "latch":
                net = design.terms[inst].get("D", (None, None))[1]
                latches.append(inst)
            elif kind in ("flop", "scan flop", "asynchronous flop"):
                return ("flop", inst), latches
            elif kind == "block":
                return ("block", inst, pin), latches
            else:
                return (kind, inst), latches
        return ("loop", net), latches

    def clock_port(self, net):
        """Clock port behind a clock pin's net, through buffers and clock gates."""
        design = self.design
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst is None:
                return pin
            kind = design.kind(inst)
            terms = design.terms[inst]
            if kind == "clock gate" and "CLK" in terms:
                net = terms["CLK"][1]
            elif kind == "buffer" and len([term for term in terms.values() if term[0] == "INPUT"]) == 1:
                net = [term[1] for term in terms.values() if term[0] == "INPUT"][0]
            else:
                return f"{plain(inst)} ({design.insts[inst]['master']})"
        return None

    def domain(self, inst):
        net = self.design.terms[inst].get("CLK", (None, None))[1]
        return self.clock_port(net) if net else None

    def scan(self):
        design = self.design
        self.drivers = {}
        for inst, terms in design.terms.items():
            for pin, (io, net) in terms.items():
                if io == "OUTPUT":
                    self.drivers[net] = (inst, pin)
        for name, port in design.ports.items():
            if port["io"] == "INPUT" and port["net"] != "-":
                self.drivers[port["net"]] = (None, name)

        flops = [name for name in design.insts if design.kind(name) in ("flop", "scan flop")]
        asynchronous = [name for name in design.insts if design.kind(name) == "asynchronous flop"]
        scan_flops = [name for name in flops if design.kind(name) == "scan flop"]
        scan_inputs = sorted((name for name in design.ports if re.fullmatch(r"scan_in\[\d+\]", name)),
                             key=lambda name: int(name[8:-1]))
        scan_outputs = [name for name in design.ports if re.fullmatch(r"scan_out\[\d+\]", name)]
        if not scan_inputs:
            raise Unreadable("no scan_in ports")
        if flops and not scan_flops:
            return False, f"not yet stitched: 0 of {len(flops)} flops are scan flops", []
        problems = []
        if len(scan_outputs) != len(scan_inputs):
            problems.append(f"{len(scan_inputs)} scan_in ports but {len(scan_outputs)} scan_out ports")

        # Every flop is a scan flop, except those of the reset synchronisers, which have an asynchronous reset
        plain_flops = [name for name in flops if design.kind(name) == "flop"]
        if plain_flops:
            problems.append(f"{len(plain_flops)} flops are not scan flops, for example {plain(plain_flops[0])}")
        allowed = self.reset_synchroniser_flops()
        for name in asynchronous:
            if name not in allowed:
                problems.append(f"{plain(name)} has an asynchronous reset but is no reset synchroniser stage")

        # Successor of each chain element, found backwards from every scan input pin
        successors = defaultdict(list)
        latches_before = {}
        for flop in scan_flops:
            net = design.terms[flop].get("SI", (None, None))[1]
            origin, latches = self.source(net) if net else (("unconnected", flop), [])
            successors[origin].append(("flop", flop))
            latches_before[flop] = latches
        for inst in self.partitions() if self.level == "hhm_top" else []:
            for pin, (io, net) in design.terms[inst].items():
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    successors[self.source(net)[0]].append(("block in", inst, pin))
        for name, port in design.ports.items():
            if re.fullmatch(r"scan_out\[\d+\]", name) and port["net"] != "-":
                successors[self.source(port["net"])[0]].append(("port out", name))
        for origin, elements in successors.items():
            if len(elements) > 1 and origin[0] in ("flop", "port", "block"):
                problems.append(f"{self.describe(origin)} feeds {len(elements)} scan inputs")

        # Chains from each scan_in port, with a lock-up latch clocked by the domain left at each change
        chains = {}
        on_chain = set()
        lockups = set()
        crossings = 0
        own_chains = [chain for chain, inst, inner in TOP_CHAINS if inst is None] if self.level == "hhm_top" \
            else list(range(len(scan_inputs)))
        for chain in range(len(scan_inputs)):
            element = ("port", f"scan_in[{chain}]")
            length = 0
            last = None
            path = []
            for _ in range(len(flops) + 100):
                following = successors.get(element, [])
                if len(following) != 1:
                    problems.append(f"chain {chain} breaks after {self.describe(element)}")
                    break
                step = following[0]
                if step[0] == "port out":
                    if step[1] != f"scan_out[{chain}]":
                        problems.append(f"chain {chain} ends at {step[1]}")
                    chains[chain] = (length, last, path)
                    break
                if step[0] == "block in":
                    path.append(f"{step[1]}/{step[2]}")
                    element = ("block", step[1], step[2].replace("scan_in", "scan_out"))
                    last = None
                    continue
                if step[1] in on_chain:
                    problems.append(f"chain {chain} loops at {plain(step[1])}")
                    break
                latches = latches_before.get(step[1], [])
                lockups.update(latches)
                if last is not None and self.domain(last) != self.domain(step[1]):
                    crossings += 1
                    if not latches:
                        problems.append(f"chain {chain} goes from {self.domain(last)} to {self.domain(step[1])} "
                                        f"at {plain(step[1])} without a lock-up latch")
                    elif any(self.domain(latch) != self.domain(last) for latch in latches):
                        problems.append(f"lock-up latch {plain(latches[0])} is not clocked by {self.domain(last)}")
                on_chain.add(step[1])
                length += 1
                last = step[1]
                element = ("flop", step[1])

        # Chain count, ends, balance and coverage
        if len(chains) != len(scan_inputs):
            problems.append(f"{len(chains)} chains run from scan_in to scan_out, {len(scan_inputs)} ports")
        if self.level == "hhm_top":
            for chain, inst, inner in TOP_CHAINS:
                if inst and chain in chains and chains[chain][2] != [f"{inst}/scan_in[{inner}]"]:
                    problems.append(f"chain {chain} passes {', '.join(chains[chain][2]) or 'no partition'}, "
                                    f"{inst}/scan_in[{inner}] expected")
        lengths = [chains[chain][0] for chain in own_chains if chain in chains]
        if len(lengths) == len(own_chains) and lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"own chains unbalanced: {', '.join(str(length) for length in lengths)} flops")
        missing = [name for name in flops if name not in on_chain]
        if missing:
            problems.append(f"{len(missing)} flops on no chain, for example {plain(missing[0])}")
        first_stages = self.synchroniser_first_stages()
        for chain in own_chains:
            if chain in chains and chains[chain][1] in first_stages:
                problems.append(f"chain {chain} ends on the synchroniser stage {plain(chains[chain][1])}")
        figure = (f"{len(chains)} of {len(scan_inputs)} chains traced, own chain lengths "
                  f"{', '.join(str(length) for length in lengths) or 'none'}, {len(on_chain)} of {len(flops)} flops "
                  f"on chains, {len(asynchronous)} reset synchroniser flops left out, {crossings} domain changes "
                  f"with {len(lockups)} lock-up latches, {len(first_stages)} synchroniser first stages")
        return not problems, figure, problems

    def describe(self, element):
        if element[0] == "flop":
            return plain(element[1])
        return " ".join(plain(str(part)) for part in element)

    def rtl_instances(self, module):
        # Instances of a module in this level's RTL, found by name
        description = self.root / ("design.json" if self.level == "hhm_top" else f"designs/{self.level}.json")
        files = re.findall(r'"(rtl/[^"]+\.sv)"', description.read_text())
        instances = set()
        for file in files:
            text = re.sub(r"//.*", "", (self.root / file).read_text())
            instances.update(re.findall(rf"(?<![\w.]){module}\s*(?:#\s*\([^;]*?\))?\s*(\w+)\s*\(", text))
        instances.discard("module")
        return instances

    def reset_synchroniser_flops(self):
        instances = self.rtl_instances("reset_synchroniser")
        return {name for name in self.design.insts
                if re.fullmatch(r"(\w+)\.stage\[\d+\](_reg)?", plain(name))
                and plain(name).split(".")[0] in instances}

    def synchroniser_first_stages(self):
        instances = self.rtl_instances("synchroniser")
        found = set()
        for name in self.design.insts:
            parts = plain(name).split(".")
            if len(parts) >= 2 and re.fullmatch(SYNCHRONISER_FIRST_STAGE, parts[-1]) and parts[-2] in instances:
                found.add(name)
        if instances and not found and self.level == "hhm_top":
            raise Unreadable(f"no first stage of the synchronisers {', '.join(sorted(instances))} in the database")
        return found


def items_for(level):
    common = [("keep-outs", "keepouts"), ("pin sides", "pin_sides"), ("scan chains", "scan"),
              ("routing layers", "layers")]
    if level in PARTITIONS:
        return [("starting utilization", "utilization")] + common[:2] + [("SRAM placement", "srams")] + common[2:]
    return [("die aspect", "aspect"), ("channels", "channels"), ("partition placement", "placement")] + common


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--db", help="placed database (default build/LEVEL/place.odb)")
    parser.add_argument("--netlist", help="synthesised netlist (default synth.v beside the database)")
    parser.add_argument("--keep-dump", help="keep the database dump in this file")
    parser.add_argument("--pending", help="open items, rows 'floorplan_check.LEVEL.ITEM reason'")
    args = parser.parse_args()
    pending = read_pending(Path(args.pending), args.level) if args.pending else {}

    database = Path(args.db).resolve() if args.db else ROOT / "build" / args.level / "place.odb"
    netlist_path = Path(args.netlist).resolve() if args.netlist else database.parent / "synth.v"
    print(f"{args.level}: {args.db or database.relative_to(ROOT)}")

    failures = []
    design = None
    netlist = None
    netlist_errors = []
    if not database.is_file():
        failures.append(f"{database} is missing")
    else:
        try:
            design = dump_database(args.level, database, args.keep_dump)
            failures += design.errors
        except Unreadable as error:
            failures.append(str(error))
    if args.level in PARTITIONS:
        if netlist_path.is_file():
            netlist, netlist_errors = read_netlist(netlist_path)
        else:
            failures.append(f"{netlist_path} is missing")

    passed = 0
    failed = 0
    open_items = 0
    for failure in failures:
        print(f"FAIL  inputs: {failure}")
        failed += 1
    for label, method in items_for(args.level):
        try:
            if design is None or design.errors:
                raise Unreadable("the database could not be read")
            check = Check(args.level, design, netlist, netlist_errors, ROOT)
            ok, figure, problems = getattr(check, method)()
        except (Unreadable, KeyError, OSError) as error:
            ok, figure, problems = False, f"cannot judge: {error}", []
        listed = pending.pop(method, None)
        if listed is not None and ok:
            ok = False
            problems = [f"listed as open ({listed}) but passes: remove the row"] + problems
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {figure}{'  [open: ' + listed + ']' if listed and not ok else ''}")
        for problem in problems[:12]:
            print(f"        {problem}")
        if len(problems) > 12:
            print(f"        and {len(problems) - 12} more")
        if ok:
            passed += 1
        elif listed:
            open_items += 1
        else:
            failed += 1
    for method in pending:
        print(f"FAIL  open item floorplan_check.{args.level}.{method} names no item")
        failed += 1
    print(f"{passed} passed, {failed} failed, {open_items} skipped")
    return 1 if failed else 0


def read_pending(path, level):
    """Open items of this level: item name to reason."""
    items = {}
    prefix = f"floorplan_check.{level}."
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith(prefix):
            items[key[len(prefix):]] = reason.strip()
    return items


if __name__ == "__main__":
    sys.exit(main())
