import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bench_runs.py DESIGN.json FILES.f")
with open(sys.argv[1]) as file:
    design = json.load(file)
bench = design.get("bench")
if not bench:
    sys.exit(f"bench_runs: {sys.argv[1]} names no testbench")

# file list
words = []
for folder in design.get("inc", []) + bench.get("inc", []):
    words.append(f"-I{folder}")
for defines in (design.get("defines"), bench.get("defines")):
    if isinstance(defines, dict):
        words += [f"-D{name}={value}" for name, value in defines.items()]
    elif defines:
        words += [f"-D{define}" for define in defines]
if bench.get("timescale"):
    words.append(f"--timescale {bench['timescale']}")
for word in sys.stdin.read().split() + design["files"] + bench["files"]:
    if word.startswith("-") or word not in words:
        words.append(word)
with open(sys.argv[2], "w") as file:
    file.write("\n".join(words) + "\n")

# one run a line
period = design["clocks"][0]["period_ns"]
for plusargs in bench.get("plusargs") or [""]:
    name = ",".join(word.lstrip("+") for word in plusargs.split()) or "default"
    print(f"{name} {bench['top']} {plusargs} +period_ns={period}")
