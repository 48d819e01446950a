import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PARTITIONS = ("sketch_row", "flow_cache")
LEVELS = PARTITIONS + ("hhm_top",)
ITEMS = {
    "sketch_row": ("slvt", "utilization", "layers", "ir"),
    "flow_cache": ("slvt", "utilization", "layers", "ir"),
    "hhm_top": ("slvt", "aspect", "channels", "layers", "ir", "ir_rail", "latency", "promotion"),
}

# LIMITS
SLVT_SHARE = 0.25
STARTING_UTILIZATION = {"sketch_row": 0.52, "flow_cache": 0.54}
UTILIZATION_TOLERANCE = 0.005      # the outline is rounded to the row and track grid
DIE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
SIGNAL_TOP_LAYER = {"sketch_row": "M6", "flow_cache": "M6", "hhm_top": "M7"}
IR_SHARE_PCT = {"sketch_row": 1.0, "flow_cache": 1.0, "hhm_top": 2.0}
IR_RAIL_PCT = 3.0
MIRROR_LATENCY_CYCLES = 11
PROMOTION_CYCLES = 12

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = r"(TAPCELL|FILLER|DECAP)"
VT_SUFFIX = r".*_ASAP7_75t_(SL|L|R)"
BENCH_SOURCES = ("rtl/", "tb/", "tests/", "design.json", "designs/")


class Failure(Exception):
    """An item that cannot be judged, or misses its limit: the cause comes first, then the detail."""

    def __init__(self, cause, detail):
        super().__init__(f"{cause}: {detail}")
        self.cause = cause


def relative(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DATABASE DUMPS
class Dump:
    def __init__(self):
        self.units = None
        self.die = None
        self.core = None
        self.layers = {}
        self.masters = {}
        self.counts = {}
        self.blocks = {}
        self.wires = {}
        self.wired = None

    def um(self, box):
        return tuple(value / self.units for value in box)

    def standard_cells(self):
        """Instances per master of every standard cell with a signal pin, taps, fillers and decaps aside."""
        cells = {}
        for master, number in self.counts.items():
            kind, width, height, signals = self.masters[master]
            if not kind.startswith("CORE") or kind.startswith(PHYSICAL_TYPES) or signals == 0:
                continue
            if re.match(PHYSICAL_NAMES, master):
                continue
            cells[master] = number
        return cells


RECORDS = {
    "units": r"units (\d+)",
    "die": r"die (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "core": r"core (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "layer": r"layer (\S+) (\d+)",
    "master": r"master (\S+) (\S+) (\d+) (\d+) (\d+)",
    "count": r"count (\S+) (\d+)",
    "block": r"block (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)",
    "wire": r"wire (\S+) (\d+) (\d+) (\S+)",
    "wired": r"wired (\d+)",
    "end": r"end",
}


def read_dump(text, source):
    dump = Dump()
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = re.fullmatch(RECORDS[key], line) if key in RECORDS else None
        if not match:
            raise Failure("unreadable", f"line {number} of the dump of {source} not understood: {line[:80]}")
        fields = match.groups()
        if key == "units":
            dump.units = int(fields[0])
        elif key in ("die", "core"):
            setattr(dump, key, tuple(int(value) for value in fields))
        elif key == "layer":
            dump.layers[fields[0]] = int(fields[1])
        elif key == "master":
            dump.masters[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), int(fields[4]))
        elif key == "count":
            dump.counts[fields[0]] = int(fields[1])
        elif key == "block":
            dump.blocks[fields[0].replace("\\", "")] = {
                "master": fields[1],
                "orient": fields[2],
                "status": fields[3],
                "box": tuple(int(value) for value in fields[4:]),
            }
        elif key == "wire":
            dump.wires[fields[0]] = (int(fields[1]), int(fields[2]), fields[3])
        elif key == "wired":
            dump.wired = int(fields[0])
        elif key == "end":
            ended = True
    if not ended or dump.units is None:
        raise Failure("unreadable", f"the dump of {source} is incomplete")
    unknown = sorted(master for master in dump.counts if master not in dump.masters)
    if unknown:
        raise Failure("unreadable", f"{source} has instances of unknown masters ({', '.join(unknown[:3])})")
    return dump


class Dumps:
    """One OpenROAD session for each database or netlist, shared by the items that read it."""

    def __init__(self, level):
        self.level = level
        self.cache = {}

    def get(self, path, wires=False, netlist=False):
        path = Path(os.path.abspath(path))
        key = (path, wires, netlist)
        if key in self.cache:
            return self.cache[key]
        if not path.is_file():
            raise Failure("missing input", f"{relative(path)} does not exist")
        handle, dump_path = tempfile.mkstemp(prefix=f"targets_{self.level}_", suffix=".txt")
        os.close(handle)
        environment = dict(os.environ, TARGETS_DUMP=dump_path, TARGETS_LEVEL=self.level,
                           TARGETS_WIRES="1" if wires else "0")
        environment["TARGETS_NETLIST" if netlist else "TARGETS_DB"] = str(path)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "checks/targets/dump.tcl"]
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=1200)
            text = Path(dump_path).read_text()
        except subprocess.TimeoutExpired:
            raise Failure("unreadable", f"openroad took over 1200 s on {relative(path)}")
        except FileNotFoundError as error:
            raise Failure("unreadable", f"{error}")
        finally:
            Path(dump_path).unlink(missing_ok=True)
        if result.returncode != 0:
            tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
            raise Failure("unreadable", f"openroad failed on {relative(path)}: {tail}")
        self.cache[key] = read_dump(text, relative(path))
        return self.cache[key]


# SIGN-OFF REPORTS
def read_report(path, level):
    path = Path(path)
    if not path.is_file():
        raise Failure("missing input", f"{relative(path)} does not exist")
    try:
        report = json.loads(path.read_text())
        name = report["name"]
        checks = report["checks"]
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure("unreadable", f"{relative(path)} is not a sign-off report ({error})")
    if name != level:
        raise Failure("unreadable", f"{relative(path)} is the report of {name}, not of {level}")
    return {"path": path, "checks": checks, "figures": figures, "inputs": inputs}


def stale_inputs(report, prefixes):
    """Files that the run read and that have changed since, among those under the given prefixes."""
    changed = []
    for name, digest in report["inputs"].items():
        if not name.startswith(prefixes):
            continue
        current = ROOT / name
        if not current.is_file() or sha256(current) != digest:
            changed.append(name)
    return changed


def report_figure(report, check, figure):
    where = relative(report["path"])
    if check not in report["checks"]:
        raise Failure("no figure", f"{where} has no {check} check (it was not run)")
    entry = report["figures"].get(figure)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        raise Failure("no figure", f"{where} has no figure {figure} (check {check}: "
                                   f"{report['checks'][check].get('status', 'no status')})")
    return float(value)


def layout_figure(path, level, check, figure):
    report = read_report(path, level)
    databases = [name for name in report["inputs"] if name.endswith((".odb", ".def"))]
    if not databases:
        raise Failure("no figure", f"{relative(report['path'])} read no layout database")
    changed = stale_inputs(report, tuple(databases))
    if changed:
        raise Failure("stale report", f"{', '.join(changed)} changed after the run of {relative(report['path'])}")
    return report_figure(report, check, figure)


# ITEMS
class Level:
    def __init__(self, level, args):
        self.level = level
        self.args = args
        self.dumps = Dumps(level)
        build = ROOT / "build" / level
        self.database = Path(args.db) if args.db else build / "final.odb"
        self.floorplan = Path(args.floorplan) if args.floorplan else build / "floorplan.odb"
        self.netlist = Path(args.netlist) if args.netlist else build / "synth.v"
        self.reports = Path(args.reports) if args.reports else ROOT / "build" / "signoff"
        self.report = Path(args.report) if args.report else self.reports / level / "report.json"
        self.bench_report = Path(args.bench_report) if args.bench_report else self.report

    def slvt(self):
        dump = self.dumps.get(self.database)
        cells = dump.standard_cells()
        total = sum(cells.values())
        if not total:
            raise Failure("unreadable", f"{relative(self.database)} holds no standard cells")
        split = {"SL": 0, "L": 0, "R": 0, "other": 0}
        for master, number in cells.items():
            match = re.fullmatch(VT_SUFFIX, master)
            split[match.group(1) if match else "other"] += number
        share = split["SL"] / total
        detail = (f"{split['SL']} SLVT, {split['L']} LVT, {split['R']} RVT, {split['other']} other of {total} cells "
                  f"in {relative(self.database)}")
        return f"{100 * share:.1f}%", f"<={100 * SLVT_SHARE:.0f}%", share <= SLVT_SHARE, detail

    def utilization(self):
        target = STARTING_UTILIZATION[self.level]
        floorplan = self.dumps.get(self.floorplan)
        netlist = self.dumps.get(self.netlist, netlist=True)
        cells = netlist.standard_cells()
        if not cells:
            raise Failure("unreadable", f"{relative(self.netlist)} has no standard cells")
        placed = floorplan.standard_cells()
        short = [master for master, number in cells.items() if placed.get(master, 0) < number]
        if short:
            raise Failure("stale input", f"{relative(self.floorplan)} holds fewer {short[0]} than "
                                         f"{relative(self.netlist)} ({len(short)} masters short)")
        macros = [name for name, number in netlist.counts.items() if netlist.masters[name][0] == "BLOCK"
                  for _ in range(number)]
        if len(macros) != len(floorplan.blocks):
            raise Failure("stale input", f"{relative(self.netlist)} has {len(macros)} macros, "
                                         f"{relative(self.floorplan)} {len(floorplan.blocks)}")
        area = lambda width, height, units: width * height / units ** 2
        cell_area = sum(number * area(*netlist.masters[master][1:3], netlist.units) for master, number in cells.items())
        taps = sum(number * area(*floorplan.masters[master][1:3], floorplan.units)
                   for master, number in floorplan.counts.items() if floorplan.masters[master][0] == "CORE_WELLTAP")
        macro_area = 0.0
        for block in floorplan.blocks.values():
            box = floorplan.um(block["box"])
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
        core = floorplan.um(floorplan.core)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = (cell_area + taps + macro_area) / core_area
        detail = (f"cells {cell_area:.1f} + taps {taps:.1f} + macros {macro_area:.1f} um2 over core {core_area:.1f} um2 "
                  f"({relative(self.netlist)} on {relative(self.floorplan)})")
        limit = f"{100 * target:.0f}%+-{100 * UTILIZATION_TOLERANCE:.1f}"
        return f"{100 * value:.2f}%", limit, abs(value - target) <= UTILIZATION_TOLERANCE, detail

    def aspect(self):
        dump = self.dumps.get(self.floorplan)
        die = dump.um(dump.die)
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        detail = f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um in {relative(self.floorplan)}"
        return f"{ratio:.3f}:1", f"{DIE_ASPECT:.0f}:1+-{ASPECT_TOLERANCE}", abs(ratio - DIE_ASPECT) <= ASPECT_TOLERANCE, detail

    def channels(self):
        dump = self.dumps.get(self.floorplan)
        boxes = {name: dump.um(block["box"]) for name, block in dump.blocks.items()
                 if block["master"] in PARTITIONS}
        expected = {"u_row0", "u_row1", "u_row2", "u_row3", "u_cache"}
        if set(boxes) != expected:
            raise Failure("unreadable", f"partitions {', '.join(sorted(boxes)) or 'none'} in {relative(self.floorplan)}, "
                                        f"{', '.join(sorted(expected))} expected")
        unplaced = [name for name in boxes if dump.blocks[name]["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
        if unplaced:
            raise Failure("unreadable", f"{', '.join(sorted(unplaced))} not placed in {relative(self.floorplan)}")
        found = measure_channels(dump.um(dump.die), boxes)
        if not found:
            raise Failure("unreadable", "no channel found between the partitions")
        widest = max(found, key=lambda entry: entry[1])
        over = [f"{label} {width:.3f}" for label, width in found if width > CHANNEL_UM + 1e-6]
        listing = ", ".join(f"{label} {width:.3f}" for label, width in found)
        detail = f"over the limit: {', '.join(over)}; all: {listing}" if over else f"all: {listing}"
        return f"{widest[1]:.3f}um", f"<={CHANNEL_UM:.0f}um", not over, detail

    def layers(self):
        if not self.database.is_file():
            raise Failure("not routed", f"{relative(self.database)} does not exist")
        dump = self.dumps.get(self.database, wires=True)
        if not dump.wired or not dump.wires:
            raise Failure("not routed", f"{relative(self.database)} has no signal wires")
        top = SIGNAL_TOP_LAYER[self.level]
        if top not in dump.layers:
            raise Failure("unreadable", f"{relative(self.database)} has no layer {top}")
        used = sorted(dump.wires, key=lambda layer: dump.layers.get(layer, 0))
        highest = used[-1]
        over = [layer for layer in used if dump.layers.get(layer, 0) > dump.layers[top]]
        listing = ", ".join(f"{layer} {dump.wires[layer][0]} nets {dump.wires[layer][1] / dump.units:.0f} um"
                            for layer in used)
        detail = f"{dump.wired} routed signal nets; {listing}"
        if over:
            detail = (f"over the limit: {', '.join(f'{layer} (for example {dump.wires[layer][2]})' for layer in over)}; "
                      + detail)
        return highest, f"<={top}", not over, detail

    def ir(self):
        share = layout_figure(self.report, self.level, "ir", "ir_drop_pct")
        limit = IR_SHARE_PCT[self.level]
        return f"{share:.3f}%", f"<={limit:.0f}%", share <= limit, f"ir_drop_pct of {relative(self.report)}"

    def ir_rail(self):
        top = layout_figure(self.report, self.level, "ir", "ir_drop_pct")
        parts = {name: layout_figure(self.reports / name / "report.json", name, "ir", "ir_drop_pct")
                 for name in PARTITIONS}
        worst = max(parts, key=parts.get)
        total = top + parts[worst]

        # The worst rail of each level is added, which can only overstate the drop of one rail.
        detail = (f"top {top:.3f}% + {worst} {parts[worst]:.3f}% "
                  f"({', '.join(f'{name} {value:.3f}%' for name, value in parts.items())})")
        return f"{total:.3f}%", f"<={IR_RAIL_PCT:.0f}%", total <= IR_RAIL_PCT, detail

    def bench(self):
        report = read_report(self.bench_report, "hhm_top")
        changed = stale_inputs(report, BENCH_SOURCES)
        if changed:
            raise Failure("stale report", f"{', '.join(changed[:3])} changed after the run of "
                                          f"{relative(report['path'])}")
        check = report["checks"].get("bench")
        if check is None:
            raise Failure("no figure", f"{relative(report['path'])} has no bench check (it was not run)")
        if check.get("status") != "pass":
            raise Failure("bench failed", f"the bench check of {relative(report['path'])} is {check.get('status')}")
        return report

    def latency(self):
        report = self.bench()
        figures = report["figures"]
        name = "bench_max_mirror_latency_cycles" if "bench_max_mirror_latency_cycles" in figures \
            else "bench_mirror_latency_cycles"
        cycles = report_figure(report, "bench", name)
        detail = f"{name} of {relative(report['path'])}, longest over every run"
        return f"{cycles:.0f}cycles", f"<={MIRROR_LATENCY_CYCLES}cycles", cycles <= MIRROR_LATENCY_CYCLES, detail

    def promotion(self):
        report = self.bench()
        runs = {item.get("name"): item.get("status") for item in report["checks"]["bench"].get("items", [])}
        if runs.get("run/test=mirror") != "pass":
            raise Failure("no figure", f"{relative(report['path'])} has no passing mirror run "
                                       f"({runs.get('run/test=mirror', 'not run')})")

        # The mirror run expects a mirror for every descriptor from exactly this distance after the crossing one
        # and none before it, so its pass confirms the distance that generated its cases.
        sys.path.insert(0, str(ROOT / "model"))
        try:
            import generate_cases
            cycles = int(generate_cases.TIMING["promote_visible"])
        except (ImportError, KeyError, TypeError, ValueError) as error:
            raise Failure("unreadable", f"model/generate_cases.py gives no promote_visible ({error})")
        detail = f"promote_visible of the bench's cases, confirmed by the mirror run of {relative(report['path'])}"
        return f"{cycles}cycles", f"<={PROMOTION_CYCLES}cycles", cycles <= PROMOTION_CYCLES, detail


def measure_channels(die, boxes):
    """Width of each channel: between facing partitions with no third one between them, and between a partition
    and the die edge it faces, except where the top's own logic lies (east of the rows, south of the cache)."""
    rows_east = max(box[2] for name, box in boxes.items() if name.startswith("u_row"))
    logic = (rows_east, die[1], die[2], boxes["u_cache"][1])

    def overlaps(a, b):
        return min(a[2], b[2]) > max(a[0], b[0]) + 1e-9 and min(a[3], b[3]) > max(a[1], b[1]) + 1e-9

    found = {}
    names = sorted(boxes)
    for first in names:
        for second in names:
            a = boxes[first]
            b = boxes[second]
            if first == second:
                continue
            if b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                gap = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = b[0] - a[2]
            elif b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                gap = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                width = b[1] - a[3]
            else:
                continue
            if not any(overlaps(gap, boxes[other]) for other in names if other not in (first, second)):
                found["-".join(sorted((first, second)))] = width
        box = boxes[first]
        edges = {
            "west": (die[0], box[1], box[0], box[3]),
            "east": (box[2], box[1], die[2], box[3]),
            "south": (box[0], die[1], box[2], box[1]),
            "north": (box[0], box[3], box[2], die[3]),
        }
        for side, gap in edges.items():
            if any(overlaps(gap, boxes[other]) for other in names if other != first) or overlaps(gap, logic):
                continue
            found[f"{first} {side} edge"] = gap[2] - gap[0] if side in ("west", "east") else gap[3] - gap[1]
    return sorted(found.items())


# PENDING ROWS
def read_pending(path, level):
    rows = {}
    if path is None:
        return rows
    prefix = f"targets.{level}."
    for line in Path(path).read_text().splitlines():
        key, _, reason = line.strip().partition(" ")
        if key.startswith(prefix):
            rows[key[len(prefix):]] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--items", help="comma-separated subset of the level's items")
    parser.add_argument("--db", help="database for slvt and layers (default build/LEVEL/final.odb)")
    parser.add_argument("--floorplan", help="database for utilization, aspect and channels "
                                            "(default build/LEVEL/floorplan.odb)")
    parser.add_argument("--netlist", help="synthesised netlist (default build/LEVEL/synth.v)")
    parser.add_argument("--reports", help="folder of the sign-off runs, one NAME/report.json each "
                                          "(default build/signoff)")
    parser.add_argument("--report", help="this level's sign-off report (default REPORTS/LEVEL/report.json)")
    parser.add_argument("--bench-report", help="sign-off report with the top's bench (default the top's report)")
    parser.add_argument("--pending", help="open items, rows 'targets.LEVEL.ITEM reason' (signoff/pending)")
    args = parser.parse_args()

    items = ITEMS[args.level]
    if args.items:
        asked = args.items.split(",")
        unknown = [item for item in asked if item not in items]
        if unknown:
            parser.error(f"{args.level} has no item {', '.join(unknown)} (items: {', '.join(items)})")
        items = tuple(asked)
    pending = read_pending(args.pending, args.level)
    level = Level(args.level, args)

    counts = {"PASS": 0, "FAIL": 0, "OPEN": 0}
    for item in items:
        reason = pending.pop(item, None)
        try:
            figure, limit, passed, detail = getattr(level, item)()
            cause = "missed"
        except Failure as failure:
            figure, limit, passed, detail = "-", "-", False, str(failure)
            cause = failure.cause
        except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
            figure, limit, passed, detail = "-", "-", False, f"unreadable: {error}"
            cause = "unreadable"
        if passed:
            status = "PASS"
            if reason is not None:
                status = "FAIL"
                detail = f"passes, so its pending row must go ({reason}); {detail}"
        elif reason is not None and reason.lower().startswith(cause):
            status = "OPEN"
            if not detail.startswith(cause):
                detail = f"{cause}: {detail}"
            detail += f" [pending: {reason}]"
        else:
            status = "FAIL"
            if not detail.startswith(cause):
                detail = f"{cause}: {detail}"
            if reason is not None:
                detail += f" [the pending row names another cause: {reason}]"
        counts[status] += 1
        print(f"{status} {item} {figure} {limit}  {detail}")
    if not args.items:
        for item, reason in pending.items():
            print(f"FAIL pending - -  targets.{args.level}.{item} names no item of {args.level}")
            counts["FAIL"] += 1
    print(f"targets {args.level}: {counts['PASS']} passed, {counts['FAIL']} failed, {counts['OPEN']} open")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
