import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PARTITIONS = ("sketch_row", "flow_cache")
LEVELS = PARTITIONS + ("hhm_top",)
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ("AO_211120", "INVBUF_220122", "OA_211120", "SIMPLE_211120")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")
CLOCKS = ("clk", "pclk")
EXTRA_CYCLES = 200                 # shifted beyond the longest chain, so every chain is compared over this many bits


class Failure(Exception):
    pass


def run(command, log, timeout, cwd=ROOT, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} took over {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-4:])
        raise Failure(f"{command[0]} failed (log {log}): {tail}")


# CHAINS
# The stitching report gives each chain's length. At the top a chain passes through one partition, whose own
# report gives the length.
CHAIN_LINE = r"(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+[\d.]+"
THROUGH_LINE = r"(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+through\s+(\S+)/scan_in\[(\d+)\]"


def read_chains(report):
    if not report.is_file():
        raise Failure(f"{report} is missing")
    own = {}
    through = {}
    for line in report.read_text().splitlines():
        match = re.fullmatch(CHAIN_LINE, line.strip())
        if match:
            own[int(match.group(1))] = int(match.group(2))
            continue
        match = re.fullmatch(THROUGH_LINE, line.strip())
        if match:
            through[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not own and not through:
        raise Failure(f"{report} lists no chain")
    return own, through


# NETLISTS
def write_netlist(database, netlist, work):
    if not database.is_file():
        raise Failure(f"{database} is missing")
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "checks/scan_shift/write_netlist.tcl"],
        work / f"{netlist.stem}.log", 900, env=environment)


def ports_of(netlist, module):
    text = netlist.read_text()
    match = re.search(rf"^module {module}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"{netlist} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(0), re.M):
        high = int(re.match(r"\[(\d+)", width).group(1)) + 1 if width else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, high)
    return ports


def masters_in(netlists):
    masters = set()
    for netlist in netlists:
        masters.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    return masters


# CELL MODELS
# Yosys builds the standard cells from their Liberty functions. It leaves out the clock gates, which are
# described by a state table, so they get their own model: a latch open while CLK is low, then an AND.
def cell_models(work, masters):
    models = work / "cells.v"
    libraries = []
    for tag, vt in VT.items():
        for group in GROUPS:
            name, date = group.split("_")
            libraries.append(KIT / "lib" / "NLDM" / f"asap7sc7p5t_{name}_{vt}_SS_nldm_{date}.lib.gz")
        libraries.append(KIT / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    for library in libraries:
        if not library.is_file():
            raise Failure(f"{library} is missing")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}\n" for library in libraries)
    script += f"write_verilog -noattr {models}\n"
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", 600)

    gates = work / "clock_gates.v"
    text = ""
    for master in sorted(name for name in masters if name.startswith("ICG")):
        text += (f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  reg open;\n"
                 "  always @* if (!CLK) open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;\n"
                 "endmodule\n")
    gates.write_text(text)
    known = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M)) | {
        name for name in masters if name.startswith("ICG")}
    missing = sorted(name for name in masters if name not in known)
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    return [models, gates]


# TESTBENCH
def testbench(level, ports, chains, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
        "",
        f"  {level} dut (",
        ",\n".join(f"    .{name}({name})" for name in ports),
        "  );",
        "",
        "  initial begin",
        '    $readmemb("patterns.txt", pattern);',
        '    file = $fopen("scan_out.txt", "w");',
    ]
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = "'1" if name in HELD_HIGH else "'0"
        if name == "scan_in":
            value = "pattern[0]"
        lines.append(f"    {name} = {value};")
    clocks = [name for name in CLOCKS if name in ports]

    # The tester shifts with every clock in phase, scan_in changing at the falling edge.
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #5;",
        *[f"      {name} = 1'b1;" for name in clocks],
        "      #5;",
        *[f"      {name} = 1'b0;" for name in clocks],
        '      $fwrite(file, "%b\\n", scan_out);',
        f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = work / "scan_shift_tb.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


# SIMULATION
def simulate(sources, work, jobs, timeout):
    binary = work / "obj" / "Vscan_shift_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--Mdir", str(work / "obj"),
               "-o", "Vscan_shift_tb"] + [str(source) for source in sources]
    run(command, work / "compile.log", timeout)
    run([str(binary)], work / "simulation.log", timeout, cwd=work)


# COMPARISON
# Every SDFH stores the inverse of SI and drives QN, and lock-up latches and buffers keep the level, so a chain
# of n flops gives back each bit after n cycles, inverted when n is odd.
def compare(chains, inputs, outputs):
    results = []
    for chain, length, label in chains:
        sent = [word[chain] for word in inputs]
        seen = [word[chain] for word in outputs]
        flip = length % 2
        checked = range(length - 1, len(seen))
        wrong = [cycle for cycle in checked if seen[cycle] != sent[cycle + 1 - length] ^ flip]
        found = None
        for delay in range(1, len(seen)):
            for polarity in (flip, 1 - flip):
                window = range(delay - 1, len(seen))
                if len(window) >= EXTRA_CYCLES and all(seen[cycle] == sent[cycle + 1 - delay] ^ polarity
                                                       for cycle in window):
                    found = (delay, polarity)
                    break
            if found:
                break
        if found:
            note = f"seen after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
        else:
            note = "pattern not seen at any delay"
        ok = not wrong and len(checked) >= EXTRA_CYCLES
        results.append((ok, f"chain {chain:2d} {label}: {length} flops, {len(checked) - len(wrong)} of "
                            f"{len(checked)} bits right, {note}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder with the levels' databases")
    parser.add_argument("--stage", default="place", help="database stage of every level read (place or final)")
    parser.add_argument("--netlist", help="the level's netlist, in place of one written from its database")
    parser.add_argument("--work", help="work folder (default BUILD/LEVEL/scan_shift)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    work = Path(args.work).resolve() if args.work else build / args.level / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    database = f"{args.stage}.odb"
    print(f"{args.level}: scan shift from {Path(args.netlist).resolve() if args.netlist else build / args.level / database}")
    try:
        # Chains and netlists
        own, through = read_chains(build / args.level / "reports" / "scan_chains.txt")
        netlist = work / f"{args.level}.v"
        if args.netlist:
            netlist = Path(args.netlist).resolve()
            if not netlist.is_file():
                raise Failure(f"{netlist} is missing")
        else:
            write_netlist(build / args.level / database, netlist, work)
        netlists = [netlist]
        lengths = dict(own)
        labels = {chain: f"scan_in[{chain}] to scan_out[{chain}]" for chain in own}
        partitions = {}
        for chain, (instance, inner) in through.items():
            master = re.search(rf"^\s*(\w+)\s+{re.escape(instance)}\s*\(", netlist.read_text(), re.M)
            if not master or master.group(1) not in PARTITIONS:
                raise Failure(f"{instance} is not a partition in {netlist}")
            partitions.setdefault(master.group(1), set()).add(instance)
            inner_own, _ = read_chains(build / master.group(1) / "reports" / "scan_chains.txt")
            if inner not in inner_own:
                raise Failure(f"{master.group(1)} has no chain {inner}")
            lengths[chain] = inner_own[inner]
            labels[chain] = f"scan_in[{chain}] through {instance} chain {inner} to scan_out[{chain}]"
        for partition in sorted(partitions):
            path = work / f"{partition}.v"
            write_netlist(build / partition / database, path, work)
            netlists.append(path)

        ports = ports_of(netlist, args.level)
        count = ports.get("scan_in", ("input", 0))[1]
        if count == 0 or ports.get("scan_out", ("output", 0))[1] != count:
            raise Failure("scan_in and scan_out ports do not match")
        if sorted(lengths) != list(range(count)):
            raise Failure(f"the reports give chains {sorted(lengths)} for {count} scan inputs")

        # Patterns and simulation
        cycles = max(lengths.values()) + EXTRA_CYCLES
        generator = random.Random(1)
        inputs = [[generator.randint(0, 1) for chain in range(count)] for cycle in range(cycles)]
        (work / "patterns.txt").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n"
                                                   for word in inputs))
        sources = cell_models(work, masters_in(netlists))
        sources += [ROOT / "rtl" / "fakeregfile_128x64.sv", *netlists, testbench(args.level, ports, count, cycles, work)]
        simulate(sources, work, args.jobs, args.timeout)

        lines = (work / "scan_out.txt").read_text().split()
        if len(lines) != cycles or any(not re.fullmatch(rf"[01]{{{count}}}", line) for line in lines):
            raise Failure(f"scan_out.txt has {len(lines)} lines, {cycles} of {count} bits expected")
        outputs = [[int(bit) for bit in reversed(line)] for line in lines]
    except Failure as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1

    results = compare([(chain, lengths[chain], labels[chain]) for chain in sorted(lengths)], inputs, outputs)
    for ok, line in results:
        print(f"{'PASS' if ok else 'FAIL'}  {line}")
    passed = sum(1 for ok, line in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
