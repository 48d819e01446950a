import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("hhm_top", "sketch_row", "flow_cache")
REPORT_LINES = {
    "corner": r"corner (\S+)",
    "source": r"source (\S+)",
    "sinks": r"sinks (\d+) other_clock (\d+) unclocked (\d+)",
    "unclocked": r"unclocked (\S+)",
    "insertion": r"insertion (\S+) (\S+) (\S+)",
    "skew": r"skew (\S+) (\S+) (\S+) (\S+)",
    "level": r"level (\S+) (\S+) (\S+) (\d+)",
    "late": r"late (\S+) (\S+)",
    "early": r"early (\S+) (\S+)",
    "end": r"end",
}


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def inputs(runs, corners):
    files = [ROOT / "constraints" / "hhm_top_func.sdc"]
    for level in LEVELS:
        files.append(runs / level / "layout" / "final.v")
        files += [runs / level / "parasitics" / f"{corner}.spef" for corner in corners]
    return [path for path in files if not path.is_file()]


def read_report(path):
    found = {"unclocked": [], "level": [], "late": [], "early": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = re.fullmatch(REPORT_LINES[key], line) if key in REPORT_LINES else None
        if not match:
            raise ValueError(f"{shown(path)} line {number} not understood: {line[:80]}")
        if key in found:
            found[key].append(match.groups())
        elif key == "end":
            ended = True
        else:
            found[key] = match.groups()
    if not ended or "sinks" not in found:
        raise ValueError(f"{shown(path)} is incomplete")
    return found


def judge(corner, report):
    """Item lines for one corner, and whether each passed."""
    sinks, other_clock, unclocked = (int(value) for value in report["sinks"])
    lines = []
    if not sinks or "insertion" not in report:
        return [(False, f"FAIL sinks_{corner} 0 >0  no sink of core_clk was found")]
    lines.append((unclocked == 0, f"{'PASS' if unclocked == 0 else 'FAIL'} clocked_{corner} {unclocked} 0  "
                                  f"{sinks} sinks of core_clk, {other_clock} of other clocks, {unclocked} unclocked"
                                  + "".join(f"\n    unclocked {pin}" for (pin,) in report["unclocked"])))
    insertion, limit, pin = report["insertion"]
    passed = float(insertion) <= float(limit)
    lines.append((passed, f"{'PASS' if passed else 'FAIL'} insertion_{corner} {float(insertion):.1f}ps "
                          f"<={float(limit):.0f}ps  latest sink {pin}, clk pin at {float(report['source'][0]):.1f} ps"))
    skew, limit, earliest, latest = report["skew"]
    passed = float(skew) <= float(limit)
    lines.append((passed, f"{'PASS' if passed else 'FAIL'} skew_{corner} {float(skew):.1f}ps <={float(limit):.0f}ps  "
                          f"earliest sink {earliest}, latest {latest}"))
    details = [f"    {name}: {float(low):.1f} to {float(high):.1f} ps over {count} sinks"
               for name, low, high, count in report["level"]]
    details += [f"    late {float(time):.1f} ps {pin}" for time, pin in reversed(report["late"])]
    details += [f"    early {float(time):.1f} ps {pin}" for time, pin in report["early"]]
    lines[-1] = (lines[-1][0], lines[-1][1] + "\n" + "\n".join(details))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff",
                        help="folder of the sign-off runs, NAME/layout/final.v and NAME/parasitics/CORNER.spef")
    parser.add_argument("--out", default="build/clock_tree", help="logs and reports")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")
    args = parser.parse_args()
    runs = (ROOT / args.runs) if not os.path.isabs(args.runs) else Path(args.runs)
    out = (ROOT / args.out) if not os.path.isabs(args.out) else Path(args.out)
    corners = args.corners.split(",")

    missing = inputs(runs, corners)
    if missing:
        for path in missing:
            print(f"FAIL inputs - -  missing input: {shown(path)} does not exist")
        print(f"clock_tree: 0 passed, {len(missing)} failed")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    results = []
    for corner in corners:
        report = out / f"{corner}.txt"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_RUNS=str(runs), CLOCK_REPORT=str(report))
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "2", "checks/clock_tree/clock_tree.tcl"]
        try:
            with open(out / f"{corner}.log", "w") as log:
                result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
            if result.returncode != 0:
                raise RuntimeError(f"sta ended with {result.returncode}; see {shown(out / f'{corner}.log')}")
            results += judge(corner, read_report(report))
        except subprocess.TimeoutExpired:
            results.append((False, f"FAIL run_{corner} - -  unreadable: sta took over {args.timeout} s"))
        except (OSError, ValueError, RuntimeError) as error:
            results.append((False, f"FAIL run_{corner} - -  unreadable: {error}"))
    for passed, line in results:
        print(line)
    failed = sum(1 for passed, line in results if not passed)
    print(f"clock_tree: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
