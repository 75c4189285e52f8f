#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"__sdf")
LATCH = re.compile(r"__dlx")
# bufinv is an inverter despite its name
BUFFER = re.compile(r"__(clk)?buf_|__bufbuf_|__dlygate|__dlymetal")
INVERTER = re.compile(r"__(clk)?inv(lp)?_|__bufinv_")
NAME = r"(?:\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PORT = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)", re.S)
ASSIGN = re.compile(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bh][0-9a-fA-F]+)", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{NAME})?\s*\)")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"\s+", "", text[1:])
    return text


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b[^;]*;", text, re.M)
    if not start:
        raise NetlistError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"module {top} has no endmodule in {path}")

    # every statement must be understood, since a skipped one could hide a part of a chain
    ports = []
    instances = {}
    loads = {}
    for statement in text[start.end():end].split(";"):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or re.match(r"wire\b", statement):
            continue
        if match := PORT.fullmatch(statement):
            direction, msb, lsb, name = match.groups()
            ports.append((direction, net_name(name), int(msb) if msb else None, int(lsb) if lsb else None))
        elif match := ASSIGN.fullmatch(statement):
            left, right = net_name(match.group(1)), net_name(match.group(2))
            loads.setdefault(right, []).append((None, left))
        elif match := INSTANCE.fullmatch(statement):
            master, name, connections = match.groups()
            name = net_name(name)
            if PIN.sub("", connections).replace(",", "").strip():
                raise NetlistError(f"unparsed connections of {name}: {connections.strip()[:100]}")
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(net)
            instances[name] = (master, pins)
            for pin, net in pins.items():
                if net:
                    loads.setdefault(net, []).append((name, pin))
        else:
            raise NetlistError(f"unparsed statement in {path}: {statement[:100]}")
    if not ports or not instances:
        raise NetlistError(f"no ports or no instances found in module {top}")
    return ports, instances, loads


def endpoints(net, instances, loads, out_prefix):
    """Scan inputs, latch inputs and scan output ports that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(rf"{re.escape(out_prefix)}\[\d+\]", current):
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            if name is None:
                stack.append((pin, inverted))
                continue
            master, pins = instances[name]
            if BUFFER.search(master) and pin == "A":
                stack.append((pins.get("X", ""), inverted))
            elif INVERTER.search(master) and pin == "A":
                stack.append((pins.get("Y", ""), not inverted))
            elif SCAN_FLOP.search(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LATCH.search(master) and pin == "D":
                found.append(("latch", name, inverted))
    return found


def trace_chain(chain, instances, loads, in_prefix, out_prefix):
    net = f"{in_prefix}[{chain}]"
    registers = 0
    lockups = 0
    inverted = False
    visited = set()
    while True:
        found = endpoints(net, instances, loads, out_prefix)
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found[:5]) or "nothing"
            raise NetlistError(f"chain {chain}: after {registers} registers net {net} reaches {len(found)} "
                               f"scan inputs ({names})")
        kind, name, parity = found[0]
        inverted ^= parity
        if kind == "port":
            if name != f"{out_prefix}[{chain}]":
                raise NetlistError(f"chain {chain} ends at {name}")
            return registers, lockups, inverted
        if name in visited:
            raise NetlistError(f"chain {chain} passes {name} twice")
        visited.add(name)
        master, pins = instances[name]
        if kind == "flop":
            registers += 1
            if "Q" in pins and pins["Q"]:
                net = pins["Q"]
            elif "Q_N" in pins and pins["Q_N"]:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                raise NetlistError(f"chain {chain}: {name} drives no net")
        else:
            lockups += 1
            net = pins.get("Q", "")
            if not net:
                raise NetlistError(f"chain {chain}: latch {name} drives no net")


def testbench(top, ports, chains, args):
    width = len(chains)
    total = max(length for length, _, _ in chains) + args.extra
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    held = {args.scan_enable: 1, args.test_mode: 1}
    for reset in args.reset:
        held[reset] = 1

    # ports
    for direction, name, msb, lsb in ports:
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _, _ in ports))
    lines.append("  );")
    lines.append("")

    # patterns
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, _, inverted in chains)
    lines += [
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {total};",
        f"  localparam real HALF_PERIOD = {args.period / 2.0};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};",
        "",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "  int failed;",
        "  int shown;",
        "  logic expected;",
        "",
    ]
    generator = random.Random(args.seed)
    patterns = []
    for chain in range(width):
        bits = "".join(str(generator.getrandbits(1)) for _ in range(total))
        patterns.append(f"    {total}'b{bits[::-1]}")
    lines.append("  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{")
    lines.append(",\n".join(patterns))
    lines += [
        "  };",
        "",
        "  initial begin",
    ]

    # static inputs: shift mode, resets released, everything else low
    for direction, name, msb, lsb in ports:
        if direction != "input" or name == args.scan_in:
            continue
        lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += [
        "    // scan data reaches the SRAM pins at random and trips the models' check of port use, which holds in",
        "    // functional mode only",
        "    $assertoff(0, dut);",
        f"    for (int chain = 0; chain < CHAINS; chain++) {args.scan_in}[chain] = PATTERN[chain][0];",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #(HALF_PERIOD) {args.clock} = 1'b1;",
        f"      #(HALF_PERIOD) {args.clock} = 1'b0;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1) begin",
        "          expected = PATTERN[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];",
        "          compared[chain]++;",
        f"          if ({args.scan_out}[chain] !== expected) begin",
        "            mismatches[chain]++;",
        "            if (shown < 20) begin",
        f"              $display(\"scan shift: chain %0d cycle %0d out %b expected %b\", chain, cycle, "
        f"{args.scan_out}[chain], expected);",
        "              shown++;",
        "            end",
        "          end",
        "        end",
        "        if (cycle + 1 < CYCLES) begin",
        f"          {args.scan_in}[chain] = PATTERN[chain][cycle + 1];",
        "        end",
        "      end",
        "    end",
        "",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan shift: chain %0d length %0d, %0d bits compared, %0d wrong\", chain, LENGTH[chain], "
        "compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;",
        "    end",
        f"    $display(\"scan shift: %0d cycles of %0.1f ns in %0.1f us of simulated time\", CYCLES, "
        f"2.0 * HALF_PERIOD, $realtime / 1000.0);",
        "    if (failed != 0) begin",
        "      $error(\"scan shift: %0d chains failed\", failed);",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench and the chain table")
    parser.add_argument("--period", type=float, default=40.0)
    parser.add_argument("--extra", type=int, default=200, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", nargs="*", default=["core_rst_n", "ctl_rst_n"])
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        ports, instances, loads = read_netlist(args.netlist, args.top)
        names = {name for _, name, _, _ in ports}
        for needed in [args.clock, args.test_mode, args.scan_enable, args.scan_in, args.scan_out, *args.reset]:
            if needed not in names:
                raise NetlistError(f"port {needed} not found in module {args.top}")
        chains = [trace_chain(chain, instances, loads, args.scan_in, args.scan_out) for chain in range(args.chains)]
    except (OSError, NetlistError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(testbench(args.top, ports, chains, args))
    table = ["chain\tregisters\tlockups\tinverted"]
    for chain, (length, lockups, inverted) in enumerate(chains):
        table.append(f"{chain}\t{length}\t{lockups}\t{int(inverted)}")
    (out / "chains.tsv").write_text("\n".join(table) + "\n")
    for chain, (length, lockups, inverted) in enumerate(chains):
        latches = "lockup latch" if lockups == 1 else "lockup latches"
        print(f"scan shift: chain {chain} has {length} registers and {lockups} {latches}"
              + (", inverted" if inverted else ""))


if __name__ == "__main__":
    main()
