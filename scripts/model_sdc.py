#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def commands(text):
    """SDC commands with their continuation lines."""
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def main():
    parser = argparse.ArgumentParser(description="copy of an SDC without its set_driving_cell commands")
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    kept = []
    removed = 0
    for command in commands(Path(args.sdc).read_text()):
        words = command.split()
        if words and words[0] == "set_driving_cell":
            removed += 1
        else:
            kept.append(command)
    if not any(command.split()[:1] == ["create_clock"] for command in kept):
        sys.exit(f"model sdc: {args.sdc} creates no clock")
    Path(args.out).write_text("".join(kept))
    print(f"model sdc: {removed} set_driving_cell commands left out of {args.out}")


if __name__ == "__main__":
    main()
