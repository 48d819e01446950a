import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    args = parser.parse_intermixed_args()

    lines = []
    for setting in sorted(args.setting):
        lines.append(f"setting {setting}")
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp {args.stamp}: input {name} is missing")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{file_digest}  {name}")
    text = "\n".join(lines) + "\n"

    # Make compares dates, so the stamp is rewritten only when a hash or a setting changes, and the stage
    # behind it reruns on changed content alone.
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
