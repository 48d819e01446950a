import argparse
import shutil
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def views(level, folder, top):
    files = {
        f"netlist/{level}.v": folder / "final.v",
        f"lef/{level}.lef": folder / f"{level}.lef",
    }
    for corner in CORNERS:
        files[f"lib/{level}_{corner}.lib"] = folder / f"{level}_{corner}.lib"
        files[f"spef/{level}_{corner}.spef"] = folder / f"abstract_{corner}.spef"
    if level == top:
        files[f"gds/{level}.gds"] = folder / "final.gds"
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=build folder of its final views")
    parser.add_argument("--sdc", required=True, help="folder of the LEVEL_MODE.sdc files")
    parser.add_argument("--budgets", required=True, help="document with the partitions' port budget table")
    args = parser.parse_args()

    files = {}
    for entry in args.level:
        level, folder = entry.split("=", 1)
        files.update(views(level, Path(folder), args.top))
        for mode in MODES:
            files[f"sdc/{level}_{mode}.sdc"] = Path(args.sdc) / f"{level}_{mode}.sdc"
    files["doc/integration.rst"] = Path(args.budgets)

    missing = [str(source) for source in files.values() if not source.is_file() or source.stat().st_size == 0]
    if missing:
        print(f"handoff: {len(missing)} views missing, for example {', '.join(missing[:4])}")
        sys.exit(1)

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    for name, source in sorted(files.items()):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    (out / "MANIFEST").write_text("".join(f"{name} {source}\n" for name, source in sorted(files.items())))
    print(f"handoff: {len(files)} views in {out}")


if __name__ == "__main__":
    main()
