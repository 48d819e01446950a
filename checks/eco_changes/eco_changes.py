import argparse
import fnmatch
import json
import os
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PHYSICAL_ONLY = ("FILLER*", "DECAP*", "TAPCELL*")
KINDS = ("added", "removed", "resized", "reconnected", "moved")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# DEF statements outside sections, and sections that are passed over to their END line
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINS",
           "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}

# Net keywords after the connections. SUBNET and MUSTJOIN are left out on purpose, because they carry pins
# that this reader would otherwise drop.
NET_KEYWORDS = {"SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "COVER", "FIXED", "ROUTED", "NOSHIELD", "SOURCE",
                "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "SHAPE"}

HELP = """\
Counts the instances that an ECO changed against the signed-off layout, from the two DEF files.

Kinds, each instance counted once, in this order of precedence:
  added        a name that is in the ECO only
  removed      a name that is in the base only
  resized      same name, other master
  reconnected  same name and master, and at least one pin has moved to another net
  moved        same name, master and nets, other location or orientation

Reconnected. Net names change in an ECO, so nets are compared by their endpoints (instance and pin, or top
port). Only endpoints that exist in both layouts take part, so the pins of added and removed cells never
flag anything. Each base net is paired with the ECO net that holds most of its endpoints, largest overlap
first, and an equal name breaks a tie. A pin has moved when its base net and its ECO net are not such a
pair, or when it is connected in one layout only. A net that only gains or loses a load therefore flags
nothing but the added or removed cell, and a pin taken from one net to another flags its own instance
and not the other loads of either net. The count is close to the fewest existing pins that must move to
turn the base connectivity into the ECO's. For a buffer inserted on a net this is the smaller side of
the split (a driver with three loads flags the driver).

Physical-only cells (masters FILLER*, DECAP* and TAPCELL*, which are also the end caps) are left out of
both the changes and the base total. Tie cells, spare cells and their ties are counted like any cell.

Only COMPONENTS and NETS are read, and wiring inside a net is passed over. The check fails when the
share reaches --limit, and also on a missing or empty file, a base without counted instances, a section
whose count differs from its header, or any statement of those sections that it cannot read.
"""


class Unreadable(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# DEF READER
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.instances = {}                 # name to (master, (x, y, orient) or None)
        self.nets = {}                      # endpoint to net name
        self.ports = set()


def fail(path, number, message):
    raise Unreadable(f"{shown(path)} line {number}: {message}")


def statements(path, lines, section):
    """(line number, tokens) of each statement up to END section, without the closing semicolon."""
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words != ["END", section]:
                fail(path, number, f"{line.strip()[:80]} inside {section}")
            return
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
            elif word.endswith(";"):
                fail(path, number, f"semicolon joined to {word[:40]}")
            else:
                if not tokens:
                    start = number
                tokens.append(word)
    raise Unreadable(f"{shown(path)} ends inside {section}")


def integer(path, number, word):
    try:
        return int(word)
    except ValueError:
        fail(path, number, f"{word[:40]} is not an integer")


def read_component(path, number, tokens, layout):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] in ("+", "(", ")"):
        fail(path, number, f"component not understood: {' '.join(tokens)[:80]}")
    name, master = tokens[1], tokens[2]
    if name in layout.instances:
        fail(path, number, f"component {name} given twice")
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(path, number, f"{tokens[index][:40]} not understood in component {name}")
        keyword = tokens[index + 1]
        arguments = tokens[index + 2:]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) < 5 or arguments[0] != "(" or arguments[3] != ")" or arguments[4] not in ORIENTS:
                fail(path, number, f"placement of component {name} not understood")
            place = (integer(path, number, arguments[1]), integer(path, number, arguments[2]), arguments[4])
            used = 5
        elif keyword == "UNPLACED":
            used = 0
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            used = 1
        elif keyword == "HALO":
            used = 5 if arguments[:1] == ["SOFT"] else 4
        elif keyword == "ROUTEHALO":
            used = 3
        elif keyword == "PROPERTY":
            used = next((offset for offset, word in enumerate(arguments) if word == "+"), len(arguments))
        else:
            fail(path, number, f"keyword {keyword[:40]} not understood in component {name}")
        if len(arguments) < used or "+" in arguments[:used]:
            fail(path, number, f"{keyword} of component {name} is short")
        index += 2 + used
    layout.instances[name] = (master, place)


def read_net(path, number, tokens, layout):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] in ("+", "(", ")"):
        fail(path, number, f"net not understood: {' '.join(tokens)[:80]}")
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        group = tokens[index:index + 4]
        if len(group) < 4 or group[3] != ")" or "(" in group[1:3] or ")" in group[1:3] or group[1] == "*":
            fail(path, number, f"connection of net {name} not understood")
        instance, pin = group[1], group[2]
        if instance == "PIN":
            endpoint = ("PIN", pin)
            layout.ports.add(pin)
        elif instance in layout.instances:
            endpoint = (instance, pin)
        else:
            fail(path, number, f"net {name} names {instance}, which is not a component")
        if endpoint in layout.nets:
            fail(path, number, f"{' '.join(endpoint)} is on nets {layout.nets[endpoint]} and {name}")
        layout.nets[endpoint] = name
        index += 4
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens) or tokens[index + 1] not in NET_KEYWORDS:
            fail(path, number, f"{' '.join(tokens[index:index + 2])[:40]} not understood in net {name}")
        index += 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{shown(path)} does not exist")
    layout = Layout(path)
    found = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if ended:
                fail(path, number, "text after END DESIGN")
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in ("COMPONENTS", "NETS"):
                if keyword in found or len(words) != 3 or words[2] != ";":
                    fail(path, number, f"{line.strip()[:80]} not understood")
                found.add(keyword)
                declared = integer(path, number, words[1])
                read = read_component if keyword == "COMPONENTS" else read_net
                if keyword == "NETS" and "COMPONENTS" not in found:
                    fail(path, number, "NETS comes before COMPONENTS")
                count = 0
                for start, tokens in statements(path, lines, keyword):
                    read(path, start, tokens, layout)
                    count += 1
                if count != declared:
                    fail(path, number, f"{keyword} declares {declared} and holds {count}")
            elif keyword in SKIPPED:
                for number, line in lines:
                    if line.split() == ["END", keyword]:
                        break
                else:
                    raise Unreadable(f"{shown(path)} ends inside {keyword}")
            elif keyword == "BEGINEXT":
                for number, line in lines:
                    if line.split()[:1] == ["ENDEXT"]:
                        break
                else:
                    raise Unreadable(f"{shown(path)} ends inside BEGINEXT")
            elif keyword in STATEMENTS:
                if keyword == "DESIGN" and len(words) == 3:
                    layout.design = words[1]
            else:
                fail(path, number, f"{line.strip()[:80]} not understood")
    if not ended:
        raise Unreadable(f"{shown(path)} has no END DESIGN line")
    missing = [section for section in ("COMPONENTS", "NETS") if section not in found]
    if layout.design is None or missing:
        raise Unreadable(f"{shown(path)} has no {' or '.join(missing or ['DESIGN'])} section")
    return layout


# COMPARISON
def moved_pins(base, eco):
    """Endpoints of both layouts whose base net and ECO net are not paired."""
    common = [endpoint for endpoint in base.nets.keys() | eco.nets.keys()
              if endpoint[0] in base.instances and endpoint[0] in eco.instances
              or endpoint[0] == "PIN" and endpoint[1] in base.ports and endpoint[1] in eco.ports]
    overlap = Counter((base.nets[endpoint], eco.nets[endpoint]) for endpoint in common
                      if endpoint in base.nets and endpoint in eco.nets)
    paired_base = {}
    paired_eco = set()
    for (base_net, eco_net), shared in sorted(overlap.items(),
                                              key=lambda item: (-item[1], item[0][0] != item[0][1], item[0])):
        if base_net not in paired_base and eco_net not in paired_eco:
            paired_base[base_net] = eco_net
            paired_eco.add(eco_net)
    moved = set()
    for endpoint in common:
        base_net = base.nets.get(endpoint)
        eco_net = eco.nets.get(endpoint)
        if base_net is None and eco_net is None:
            continue
        if base_net is None or eco_net is None or paired_base.get(base_net) != eco_net:
            moved.add(endpoint)
    return moved


def compare(base, eco, excluded):
    def counted(master):
        return not any(fnmatch.fnmatchcase(master, pattern) for pattern in excluded)

    base_counted = {name for name, (master, place) in base.instances.items() if counted(master)}
    eco_counted = {name for name, (master, place) in eco.instances.items() if counted(master)}
    reconnected = {endpoint[0] for endpoint in moved_pins(base, eco) if endpoint[0] != "PIN"}
    changes = {kind: [] for kind in KINDS}
    changes["added"] = sorted(eco_counted - base_counted)
    for name in sorted(base_counted):
        if name not in eco.instances:
            changes["removed"].append(name)
        elif eco.instances[name][0] != base.instances[name][0]:
            changes["resized"].append(name)
        elif name in reconnected:
            changes["reconnected"].append(name)
        elif eco.instances[name][1] != base.instances[name][1]:
            changes["moved"].append(name)
    physical = (len(base.instances) - len(base_counted), len(eco.instances) - len(eco_counted))
    return changes, len(base_counted), physical


# REPORT
def table(changes, base_total, share):
    rows = [(kind, f"{len(changes[kind]):,}") for kind in KINDS]
    rows += [("total changed", f"{sum(len(names) for names in changes.values()):,}"),
             ("base instances", f"{base_total:,}"), ("share", f"{share:.3f}%")]
    return [f"  {label:<16}{value:>10}" for label, value in rows]


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="signed-off DEF (build/sketch_row/final.def)")
    parser.add_argument("--eco", required=True, help="DEF after the ECO (build/sketch_row_eco/final.def)")
    parser.add_argument("--limit", type=float, default=5.0, help="percent of the base instances, fails at or above")
    parser.add_argument("--exclude", default=",".join(PHYSICAL_ONLY),
                        help="master patterns of physical-only cells, comma separated")
    parser.add_argument("--json", help="summary with every changed instance's name")
    args = parser.parse_args()
    excluded = [pattern for pattern in args.exclude.split(",") if pattern]
    summary = Path(args.json) if args.json else None
    if summary:
        summary.unlink(missing_ok=True)

    print(f"eco_changes: base {shown(args.base)}, ECO {shown(args.eco)}")
    try:
        if not 0 < args.limit <= 100:
            raise Unreadable(f"--limit {args.limit} is not a percentage")
        missing = [shown(path) for path in (args.base, args.eco) if not Path(path).is_file()]
        if missing:
            raise Unreadable(f"{' and '.join(missing)} {'does' if len(missing) == 1 else 'do'} not exist")
        base = read_def(args.base)
        eco = read_def(args.eco)
        if base.design != eco.design:
            raise Unreadable(f"the base is design {base.design} and the ECO {eco.design}")
        changes, base_total, physical = compare(base, eco, excluded)
        for layout, total in ((base, base_total), (eco, len(eco.instances) - physical[1])):
            if total == 0:
                raise Unreadable(f"{shown(layout.path)} holds no counted instance")
    except Unreadable as error:
        print(f"FAIL inputs - -  unreadable: {error}")
        print("eco_changes: 0 passed, 1 failed")
        if summary:
            summary.parent.mkdir(parents=True, exist_ok=True)
            summary.write_text(json.dumps({"passed": False, "error": str(error)}, indent=2) + "\n")
        return 1

    total = sum(len(names) for names in changes.values())
    share = 100.0 * total / base_total
    passed = share < args.limit
    print(f"excluded as physical-only ({', '.join(excluded)}): {physical[0]:,} in the base, "
          f"{physical[1]:,} in the ECO")
    print("\n".join(table(changes, base_total, share)))
    print(f"{'PASS' if passed else 'FAIL'} eco_share {share:.3f}% <{args.limit:g}%  "
          f"{total:,} of {base_total:,} instances of {base.design} changed")
    print(f"eco_changes: {int(passed)} passed, {int(not passed)} failed")
    if summary:
        summary.parent.mkdir(parents=True, exist_ok=True)
        summary.write_text(json.dumps({
            "design": base.design, "base": shown(args.base), "eco": shown(args.eco), "excluded": excluded,
            "physical_only": {"base": physical[0], "eco": physical[1]},
            "counts": {kind: len(changes[kind]) for kind in KINDS}, "total": total, "base_instances": base_total,
            "share_percent": round(share, 4), "limit_percent": args.limit, "passed": passed,
            "instances": changes}, indent=2) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
