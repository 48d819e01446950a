import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ESTIMATE = "flow/scripts/top_ir_estimate.tcl"
SUPPLY_V = 0.63   # the slow corner's supply, at which the requirements set the IR target
TOP_LIMIT_PCT = 2.0
RAIL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
MODES = ("spread", "own")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTITIONS = {"u_row0": "sketch_row", "u_row1": "sketch_row", "u_row2": "sketch_row", "u_row3": "sketch_row",
              "u_cache": "flow_cache"}
PROXY_PREFIX = "ir_proxy_"
NODE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SOLVER_WORST = re.compile(r"Worstcase IR drop\s*:\s*(\S+) V")
ARRAYS = re.compile(r"(\S+): (\d+) M6-M7 arrays of (VDD|VSS)")

HELP = """\
Static IR drop of the top on each rail, with each hardened partition drawing its sign-off power over the
M6-M7 via arrays that join its M6 supply pins to the top's grid. Sign-off's IR analysis puts a partition's
whole power at one node at the centre of its outline, so this check stands in for the top's IR row.

For each rail, flow/scripts/top_ir_estimate.tcl solves the grid twice:
  spread  the partitions' power_mw from their sign-off reports, shared evenly over their arrays of the
          rail, the top's own cells drawing nothing
  own     the top's own cells at the workload's power: each instance draws the power that the top's
          sign-off run (--top-signoff) gives it in power/instances.tsv, as in sign-off's own IR analysis;
          the partitions draw nothing

No Liberty is loaded, so that no cell draws the timer's own power in addition. The spread and own drops are added node by node (each instance's terminal on the rail). The proxies at the arrays
exist in the spread case only and count with their spread drop alone. The worst node is the top's share,
at most 2% of 0.63 V, the supply of the slow corner (SS, 100 C) at which the partitions' sign-off
also judges its IR drop. The partition share is the largest ir_drop_pct of the partitions' sign-off reports
(the worse of their two rails), and the sum of the two must be at most 3%.

A missing database, report, figure or instance power, an OpenROAD error, or a node file or log that cannot be
read fails the check.
"""


class Unreadable(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# SIGN-OFF REPORTS
def read_report(folder, level):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"{shown(path)} does not exist")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{shown(path)} is not JSON: {error}")
    # A level's ECO (sketch_row_eco) signs off under a name of its own, with the same top.
    if not isinstance(report, dict) or report.get("top") != level:
        raise Unreadable(f"{shown(path)} is not a sign-off report of {level}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unreadable(f"{shown(path)} has no figures")
    values = {}
    for name in ("power_mw", "ir_drop_pct"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unreadable(f"{shown(path)} has no {name} figure")
        values[name] = float(value)
    if values["power_mw"] <= 0:
        raise Unreadable(f"{shown(path)} gives power_mw {values['power_mw']}")
    if values["ir_drop_pct"] < 0:
        raise Unreadable(f"{shown(path)} gives ir_drop_pct {values['ir_drop_pct']}")
    return values


# The top's sign-off power of each instance, the partitions left out (they draw in the spread case).
def read_instance_powers(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise Unreadable(f"{shown(report)} does not exist")
    try:
        top = json.loads(report.read_text()).get("top")
    except (OSError, ValueError, AttributeError) as error:
        raise Unreadable(f"{shown(report)} is not a sign-off report: {error}")
    if top != "hhm_top":
        raise Unreadable(f"{shown(report)} is not a sign-off report of hhm_top (top {top!r})")
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"{shown(path)} does not exist")
    powers = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise Unreadable(f"{shown(path)}: header {header} not understood")
        for row in reader:
            line = reader.line_num
            try:
                watts = float(row[5])
            except (ValueError, IndexError):
                raise Unreadable(f"{shown(path)} line {line} not understood: {' '.join(row)[:80]}")
            if len(row) != 6 or not row[0] or not math.isfinite(watts) or watts < 0:
                raise Unreadable(f"{shown(path)} line {line} not understood: {' '.join(row)[:80]}")
            if row[0] in powers:
                raise Unreadable(f"{shown(path)} line {line}: {row[0]} given twice")
            powers[row[0]] = watts
    missing = [name for name in PARTITIONS if name not in powers]
    if missing:
        raise Unreadable(f"{shown(path)} has no line for {', '.join(missing)}: not the top's run")
    for name in PARTITIONS:
        del powers[name]
    if not powers:
        raise Unreadable(f"{shown(path)} holds no instance of the top")
    return powers


def write_instance_powers(powers, out):
    path = Path(out) / "own_powers.txt"
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as file:
        for name, watts in powers.items():
            if any(character.isspace() or character in "{}\\\"" for character in name):
                raise Unreadable(f"instance name {name!r} can't be passed to the solver")
            file.write(f"{name} {watts!r}\n")
    return path


# SOLVER FILES
def drop_of(net, voltage):
    return SUPPLY_V - voltage if net == "VDD" else voltage


def read_nodes(path, net):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{shown(path)} does not exist")
    nodes = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != NODE_HEADER:
            raise Unreadable(f"{shown(path)}: header {header} not understood")
        for row in reader:
            line = reader.line_num
            try:
                instance, terminal, layer = row[:3]
                x, y, voltage = (float(value) for value in row[3:])
            except ValueError:
                raise Unreadable(f"{shown(path)} line {line} not understood: {','.join(row)[:80]}")
            if len(row) != 6 or not instance or not layer or terminal != net or not all(map(math.isfinite, (x, y, voltage))):
                raise Unreadable(f"{shown(path)} line {line} not understood: {','.join(row)[:80]}")
            if (instance, terminal) in nodes:
                raise Unreadable(f"{shown(path)} line {line}: {instance}/{terminal} given twice")
            nodes[(instance, terminal)] = (drop_of(net, voltage), x, y)
    if not nodes:
        raise Unreadable(f"{shown(path)} holds no node")
    return nodes


def read_log(path, net):
    text = Path(path).read_text()
    worst = SOLVER_WORST.findall(text)
    if len(worst) != 1:
        raise Unreadable(f"{shown(path)} gives {len(worst)} worst-case drops, not one")
    arrays = {name: int(count) for name, count, rail in ARRAYS.findall(text) if rail == net}
    if sorted(arrays) != sorted(PARTITIONS):
        raise Unreadable(f"{shown(path)} names arrays for {', '.join(sorted(arrays)) or 'no partition'}")
    return float(worst[0]), arrays


# The node file must hold the solver's own worst node, or a part of the grid was left out of the addition.
def agree(nodes, solver_worst, path):
    worst = max(drop for drop, x, y in nodes.values())
    if abs(worst - solver_worst) > max(0.01 * abs(solver_worst), 1e-5):
        raise Unreadable(f"{shown(path)}: worst node {1000 * worst:.3f} mV, the solver's {1000 * solver_worst:.3f} mV")


# NODE-BY-NODE ADDITION
def add_drops(spread, own):
    missing = [key for key in own if key not in spread]
    if missing:
        raise Unreadable(f"{len(missing)} nodes of the own case are not in the spread case, "
                         f"first {'/'.join(missing[0])}")
    worst = None
    for key, (drop, x, y) in spread.items():
        if key in own:
            own_drop, own_x, own_y = own[key]
            if (own_x, own_y) != (x, y):
                raise Unreadable(f"{'/'.join(key)} is at ({x}, {y}) in the spread case, ({own_x}, {own_y}) in the own")
            drop += own_drop
        elif not key[0].startswith(PROXY_PREFIX):
            raise Unreadable(f"{'/'.join(key)} is in the spread case only and is not a proxy")
        if worst is None or drop > worst[0]:
            worst = (drop, key[0], x, y)
    return worst


def percent(drop):
    return 100.0 * drop / SUPPLY_V


# JUDGING
def judge(net, top_pct, partition, partition_pct, where):
    rail_pct = top_pct + partition_pct
    passed = top_pct <= TOP_LIMIT_PCT and rail_pct <= RAIL_LIMIT_PCT
    line = (f"{'PASS' if passed else 'FAIL'}  {net}  top {top_pct:.3f}% <={TOP_LIMIT_PCT:g}%  "
            f"{partition} {partition_pct:.3f}%  sum {rail_pct:.3f}% <={RAIL_LIMIT_PCT:g}%  at {where}")
    return passed, line


# OPENROAD
def run_estimate(mode, net, database, out, powers, threads, inst_powers=None):
    folder = Path(out) / mode
    folder.mkdir(parents=True, exist_ok=True)
    for name in (f"{net}.voltage.csv", f"{net}.current.csv", f"{net}.log"):
        (folder / name).unlink(missing_ok=True)
    log = folder / f"{net}.log"
    environment = dict(os.environ, MODE=mode, NET=net, DB=str(Path(database).resolve()), OUT=str(folder.resolve()),
                       POWERS=" ".join(f"{name} {watts!r}" for name, watts in powers.items()),
                       INST_POWERS=str(Path(inst_powers).resolve()) if inst_powers else "")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), ESTIMATE]
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=1800)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad took over 1800 s on {mode} {net}, log {shown(log)}")
    except OSError as error:
        raise Unreadable(f"openroad did not start: {error}")
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        tail = errors or lines[-3:]
        raise Unreadable(f"openroad failed on {mode} {net} (status {result.returncode}): " + " | ".join(tail))
    nodes = read_nodes(folder / f"{net}.voltage.csv", net)
    solver_worst, arrays = read_log(log, net)
    agree(nodes, solver_worst, folder / f"{net}.voltage.csv")
    return nodes, arrays


def worst_of(nodes):
    key, (drop, x, y) = max(nodes.items(), key=lambda item: item[1][0])
    return f"{percent(drop):.3f}% at {key[0]} ({x:.3f}, {y:.3f})"


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", default="build/hhm_top/final.odb", help="the top's database, with its grid")
    parser.add_argument("--row-signoff", default="build/signoff/sketch_row", help="sign-off folder of sketch_row")
    parser.add_argument("--cache-signoff", default="build/signoff/flow_cache", help="sign-off folder of flow_cache")
    parser.add_argument("--top-signoff", default="build/signoff/hhm_top",
                        help="sign-off folder of the top, whose power/instances.tsv gives the own case's power")
    parser.add_argument("--out", default="build/top_ir", help="folder for the solver's files and logs")
    parser.add_argument("--threads", type=int, default=2, help="threads of each OpenROAD run")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD runs at once")
    args = parser.parse_args()
    folders = {"sketch_row": args.row_signoff, "flow_cache": args.cache_signoff}

    print(f"top_ir: database {shown(args.db)}, reports {shown(folders['sketch_row'])} and "
          f"{shown(folders['flow_cache'])}, the top's instance powers from {shown(args.top_signoff)}")
    try:
        if not Path(args.db).is_file():
            raise Unreadable(f"{shown(args.db)} does not exist")
        if shutil.which("openroad") is None:
            raise Unreadable("openroad is not on the PATH")
        reports = {level: read_report(folder, level) for level, folder in folders.items()}
        powers = {name: reports[level]["power_mw"] / 1000 for name, level in PARTITIONS.items()}
        print("partitions: " + ", ".join(f"{level} {report['power_mw']:.2f} mW and {report['ir_drop_pct']:.3f}% "
                                         f"of its own" for level, report in reports.items()))

        own_powers = read_instance_powers(args.top_signoff)
        print(f"own cells: {len(own_powers)} instances, {1000 * sum(own_powers.values()):.4f} mW at the workload")
        inst_powers = write_instance_powers(own_powers, args.out)

        runs = [(mode, net) for net in RAILS for mode in MODES]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {run: pool.submit(run_estimate, *run, args.db, args.out, powers, args.threads,
                                        inst_powers if run[0] == "own" else None) for run in runs}
        results = {run: future.result() for run, future in futures.items()}
    except Unreadable as error:
        print(f"FAIL  inputs  unreadable: {error}")
        print("top_ir: 0 passed, 1 failed")
        return 1

    partition = max(reports, key=lambda level: reports[level]["ir_drop_pct"])
    partition_pct = reports[partition]["ir_drop_pct"]
    passed = 0
    for net in RAILS:
        spread, arrays = results[("spread", net)]
        own, _ = results[("own", net)]
        try:
            drop, instance, x, y = add_drops(spread, own)
        except Unreadable as error:
            print(f"FAIL  {net}  unreadable: {error}")
            continue
        print(f"{net} spread {worst_of(spread)}, own {worst_of(own)}; arrays "
              + ", ".join(f"{name} {count}" for name, count in arrays.items()))
        ok, line = judge(net, percent(drop), partition, partition_pct, f"{instance} ({x:.3f}, {y:.3f})")
        passed += ok
        print(line)
    print(f"top_ir: {passed} passed, {len(RAILS) - passed} failed")
    return 0 if passed == len(RAILS) else 1


if __name__ == "__main__":
    sys.exit(main())
