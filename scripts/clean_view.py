#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# whole-line comments of LEF and Liberty, and Liberty's date attribute
COMMENT = re.compile(r"\s*(#|/\*.*\*/\s*$)")
DATE_ATTRIBUTE = re.compile(r"\s*date\s*:")
STAMP = re.compile(r"generated-by|\d{4}-\d\d-\d\d|\d\d:\d\d:\d\d|(?<![\w.])/[\w.-]+/")


def main():
    parser = argparse.ArgumentParser(description="copy of a LEF or Liberty view without stamps, dates and paths")
    parser.add_argument("view")
    parser.add_argument("out")
    args = parser.parse_args()

    kept = []
    dropped = 0
    for line in Path(args.view).read_text().splitlines(keepends=True):
        if DATE_ATTRIBUTE.match(line) or (COMMENT.match(line) and STAMP.search(line)):
            dropped += 1
        else:
            kept.append(line)
    Path(args.out).write_text("".join(kept))
    print(f"clean view: {dropped} lines left out of {args.out}")


if __name__ == "__main__":
    main()
