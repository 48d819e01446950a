import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("hhm_top", "sketch_row", "flow_cache")
SIDES = {"max": "setup", "min": "hold"}
REPORT_LINES = {
    "mode": r"mode (\S+) (\S+)",
    "slack": r"slack (max|min) (\S+) (\S+) (\d+)",
    "path": r"path (max|min) (\S+) (\S+) (\S+)",
    "end": r"end",
}


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def inputs(runs, modes, corners):
    files = [ROOT / "constraints" / f"hhm_top_{mode}.sdc" for mode in modes]
    for level in LEVELS:
        files.append(runs / level / "layout" / "final.v")
        files += [runs / level / "parasitics" / f"{corner}.spef" for corner in corners]
    return [path for path in files if not path.is_file()]


def top_figures(path):
    """The top's own slacks in ps from its sign-off report, or the reason why there are none."""
    if not path.is_file():
        return None, f"missing input: {shown(path)} does not exist"
    try:
        report = json.loads(path.read_text())
        # The ECO top's report is named hhm_top_eco; its design's top is hhm_top as well.
        if report["top"] != "hhm_top":
            return None, f"unreadable: {shown(path)} is the report of {report['name']} (top {report['top']})"
        figures = {name: entry["value"] if isinstance(entry, dict) else entry
                   for name, entry in report["figures"].items()}
    except (ValueError, KeyError, TypeError) as error:
        return None, f"unreadable: {shown(path)} is not a sign-off report ({error})"
    return figures, ""


def read_report(path):
    found = {"slack": {}, "path": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key = line.split(" ", 1)[0]
        match = re.fullmatch(REPORT_LINES[key], line) if key in REPORT_LINES else None
        if not match:
            raise ValueError(f"{shown(path)} line {number} not understood: {line[:80]}")
        if key == "slack":
            side, worst, total, failing = match.groups()
            found["slack"][side] = (float(worst), float(total), int(failing))
        elif key == "path":
            found["path"].append(match.groups())
        elif key == "end":
            ended = True
    if not ended or set(found["slack"]) != set(SIDES):
        raise ValueError(f"{shown(path)} is incomplete")
    return found


def judge(mode, corner, report, figures, reason):
    lines = []
    for side, word in SIDES.items():
        worst, total, failing = report["slack"][side]
        passed = worst >= 0
        name = f"{word}_{mode}_{corner}"
        text = f"flat TNS {total:.1f} ps over {failing} failing endpoints"
        figure = f"{word}_slack_{mode}_{corner}_ns"
        if figures is None:
            passed = False
            text += f"; top alone not known, {reason}"
        elif not isinstance(figures.get(figure), (int, float)):
            passed = False
            text += f"; top alone not known, no figure: the top's report has no {figure}"
        else:
            alone = 1000 * figures[figure]
            text += f"; top alone {alone:.1f} ps, flat less top {worst - alone:.1f} ps"
        paths = [f"\n    {slack_value} ps {start} -> {end}"
                 for path_side, slack_value, start, end in report["path"] if path_side == side][:5]
        lines.append((passed, f"{'PASS' if passed else 'FAIL'} {name} {worst:.1f}ps >=0ps  {text}" + "".join(paths)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff",
                        help="folder of the sign-off runs, NAME/layout/final.v and NAME/parasitics/CORNER.spef")
    parser.add_argument("--report", help="the top's sign-off report (default RUNS/hhm_top/report.json)")
    parser.add_argument("--out", default="build/flat_timing", help="logs and reports")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each mode and corner")
    args = parser.parse_args()
    runs = Path(args.runs) if os.path.isabs(args.runs) else ROOT / args.runs
    out = Path(args.out) if os.path.isabs(args.out) else ROOT / args.out
    report_path = Path(os.path.abspath(args.report)) if args.report else runs / "hhm_top" / "report.json"
    modes = args.modes.split(",")
    corners = args.corners.split(",")

    missing = inputs(runs, modes, corners)
    if missing:
        for path in missing:
            print(f"FAIL inputs - -  missing input: {shown(path)} does not exist")
        print(f"flat_timing: 0 passed, {len(missing)} failed")
        return 1
    figures, reason = top_figures(report_path)

    out.mkdir(parents=True, exist_ok=True)
    results = []
    for mode in modes:
        for corner in corners:
            stem = f"{mode}_{corner}"
            report = out / f"{stem}.txt"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_RUNS=str(runs),
                               FLAT_REPORT=str(report))
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "2", "checks/flat_timing/flat_timing.tcl"]
            try:
                with open(out / f"{stem}.log", "w") as log:
                    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=args.timeout)
                if result.returncode != 0:
                    raise RuntimeError(f"sta ended with {result.returncode}; see {shown(out / f'{stem}.log')}")
                results += judge(mode, corner, read_report(report), figures, reason)
            except subprocess.TimeoutExpired:
                results.append((False, f"FAIL run_{stem} - -  unreadable: sta took over {args.timeout} s"))
            except (OSError, ValueError, RuntimeError) as error:
                results.append((False, f"FAIL run_{stem} - -  unreadable: {error}"))
    for passed, line in results:
        print(line)
    failed = sum(1 for passed, line in results if not passed)
    print(f"flat_timing: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
