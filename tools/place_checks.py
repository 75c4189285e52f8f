#!/usr/bin/env python3
import re
import sys

# The reset ports are asynchronous inputs bounded by set_max_delay. The timer lists the first stage of their
# synchronizers as unconstrained because the ports carry no clock, so those two endpoints are expected. In shift
# mode the reset bypass lets the core reset port reach the SRAM wrappers' in_reset_q registers the same way.
EXPECTED_UNCONSTRAINED = re.compile(r"^(u_(core|ctl)_reset\.stage_q\[0\]|u_\w+\.in_reset_q)\S*/D$")
NAMES_NOTHING = re.compile(r"names nothing|keeps nothing|not found|matches nothing", re.IGNORECASE)
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")
RESULT = re.compile(r"^place checks: (\d+) failures$")


def check(path):
    problems = []
    lines = open(path).read().splitlines()
    result = None
    listing = False
    listed = 0
    for line in lines:
        if listing and line.startswith("  "):
            listed += 1
            if not EXPECTED_UNCONSTRAINED.match(line.strip()):
                problems.append(f"unconstrained endpoint {line.strip()}")
            continue
        listing = False
        if NAMES_NOTHING.search(line) and "WARNING" in line.upper():
            problems.append(f"constraint: {line.strip()}")
        if re.match(r"^(\[ERROR|Error)", line):
            problems.append(f"error: {line.strip()}")
        if line.startswith("FAIL "):
            problems.append(line[5:])
        match = UNCONSTRAINED.match(line)
        if match:
            listing = True
            count = int(match.group(1))
        match = RESULT.match(line)
        if match:
            result = int(match.group(1))
    if result is None:
        problems.append("the check did not finish (no result line)")
    return problems


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: place_checks.py LOG...")
    failed = False
    for path in sys.argv[1:]:
        try:
            problems = check(path)
        except OSError as error:
            problems = [f"cannot read the log: {error}"]
        for problem in problems[:20]:
            print(f"FAIL {path}: {problem}")
        if len(problems) > 20:
            print(f"FAIL {path}: {len(problems) - 20} more")
        if problems:
            failed = True
        else:
            print(f"pass {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
