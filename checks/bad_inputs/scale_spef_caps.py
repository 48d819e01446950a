#!/usr/bin/env python3
"""Writes a copy of a SPEF file with the capacitances of one net scaled, to make a bad input for an own check.

The net is the one whose *CONN section names the given driver pin (instance:pin, or a port name). Every *CAP
value of that net and its *D_NET total are multiplied by the factor; everything else is copied as it is. Ends
with an error if the driver is not found in exactly one net.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--driver", required=True, help="instance:pin, or a port name, that drives the net")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and line.split(" ", 1)[0][1:].isdigit():
                index, name = line.split(" ", 1)
                names[name.strip()] = index
            elif line.strip() and not line.startswith("*"):
                continue
            elif line.startswith("*") and not line.split(" ", 1)[0][1:].isdigit():
                in_map = False
    if ":" in args.driver:
        inst, pin = args.driver.rsplit(":", 1)
        wanted = f"{names.get(inst, inst)}:{pin}"
    else:
        wanted = names.get(args.driver, args.driver)

    # Net sections: from *D_NET to *END.
    starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET ")]
    matches = []
    for start in starts:
        end = start
        while not lines[end].startswith("*END"):
            end += 1
        section = lines[start:end]
        conn = []
        mode = None
        for line in section:
            if line.startswith("*CONN"):
                mode = "conn"
                continue
            if line.startswith("*CAP") or line.startswith("*RES"):
                break
            if mode == "conn" and line.split():
                conn.append(line.split())
        for fields in conn:
            if fields[0] in ("*I", "*P") and fields[1] == wanted and fields[2] in ("O", "B") or \
                    fields[0] == "*P" and fields[1] == wanted:
                matches.append((start, end))
                break
    if len(matches) != 1:
        sys.exit(f"scale_spef_caps: driver {args.driver} ({wanted}) found in {len(matches)} nets, not one")

    start, end = matches[0]
    head = lines[start].split()
    head[2] = f"{float(head[2]) * args.factor:g}"
    lines[start] = " ".join(head)
    mode = None
    scaled = 0
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("*CAP"):
            mode = "cap"
            continue
        if line.startswith("*RES") or line.startswith("*CONN"):
            mode = None
            continue
        if mode == "cap" and line.split():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            lines[number] = " ".join(fields)
            scaled += 1
    open(args.out, "w").write("\n".join(lines))
    print(f"scale_spef_caps: net {head[1]} driven by {args.driver}: {scaled} capacitances times {args.factor:g}")


if __name__ == "__main__":
    main()
