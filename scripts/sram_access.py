#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from enable_duty import (AGREEMENT, MeasureError, fail, list_table, literal, need, read_activity,  # noqa: E402
                         read_instances, read_run_log, run_workload, same_run)

MACROS = {
    "u_model_ram": "sky130_sram_1kbyte_1rw1r_32x256_8",
    "u_coeff_ram": "sky130_sram_1kbyte_1rw1r_32x256_8",
    "u_delay_a": "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "u_delay_b": "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "u_history_ram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_fft_delay1": "sky130_sram_1kbyte_1rw1r_32x256_8",
    "u_fft_delay2": "sky130_sram_1kbyte_1rw1r_32x256_8",
    "u_fft_delay3": "sky130_sram_1kbyte_1rw1r_32x256_8",
    "u_acc_bank0": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_acc_bank1": "sky130_sram_2kbyte_1rw1r_32x512_8",
}

# The user of each captured read word, read off the RTL: the condition, sampled at the core clock edge, under which
# a register of the user takes the word in p0_rdata or p1_rdata. AXI reads are taken at control clock edges, which
# fall on every second core clock edge, and state 3 of u_axil is MEMORY. Where the word goes through a read-ahead
# buffer first, a third entry is the condition under which the buffer hands one word on.
AXI_READ = ("ctl_rise && dut.u_axil.state == 3'd3 && !dut.u_axil.write_q && dut.u_axil.memory_step "
            "&& !dut.u_axil.fault_q && !dut.u_axil.core_closed")


def fifo_load(stage):
    unit = f"dut.u_fft.u_stage{stage}"
    return (f"{unit}.in_flight[2] && ({unit}.in_valid ? ({unit}.fill != 3'd0 && {unit}.fill <= 3'd5) "
            f": {unit}.fill < 3'd5)")


def readout(bank):
    return f"dut.u_accumulator.readout_flight[2] && dut.u_accumulator.readout_bank == 1'b{bank}"


USERS = {
    ("u_model_ram", 0): (f"{AXI_READ} && !dut.u_axil.addr_q[11]",
                         "rdata_q of u_axil takes mem_rdata in state MEMORY on the second control cycle of a read "
                         "of the model window, unless the core reset came in between"),
    ("u_model_ram", 1): ("dut.u_sequencer.return_valid_q[2]",
                         "a word clock of the shadow registers of u_sequencer opens (return_valid_q[2], one clock "
                         "gate a record word)"),
    ("u_coeff_ram", 0): (f"{AXI_READ} && dut.u_axil.addr_q[11]",
                         "as for u_model_ram, on a read of the coefficient window"),
    ("u_coeff_ram", 1): ("dut.u_pfb.valid_q[3] || dut.u_pfb.valid_q[4]",
                         "the product registers of u_pfb take the four coefficients in stage 3 (station A) and in "
                         "stage 4 (station B)"),
    ("u_delay_a", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_delay_a", 1): ("dut.u_delay_buffer_a.valid_pipe_q[2] && !dut.u_delay_buffer_a.zero_pipe_q[2] "
                       "&& !dut.u_delay_buffer_a.flush_pipe_q[2]",
                       "out_sample of u_delay_buffer_a takes a nibble of the word on a valid beat that is neither "
                       "zero fill nor flush, and u_rotator_a registers it"),
    ("u_delay_b", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_delay_b", 1): ("dut.u_delay_buffer_b.valid_pipe_q[2] && !dut.u_delay_buffer_b.zero_pipe_q[2] "
                       "&& !dut.u_delay_buffer_b.flush_pipe_q[2]",
                       "as for u_delay_a, through u_delay_buffer_b"),
    ("u_history_ram", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_history_ram", 1): ("(dut.u_pfb.valid_q[3] || dut.u_pfb.valid_q[4]) && dut.u_pfb.primed_now",
                           "the taps of u_pfb take the word in stage 3 or 4 once a frame has been written since the "
                           "start (primed_now), and are forced to zero before"),
    ("u_fft_delay1", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_fft_delay1", 1): (fifo_load(1), "the butterfly of u_fft.u_stage1 takes the word from the head of its "
                                        "read-ahead buffer (in_valid), which took it as it arrived (in_flight[2]), "
                                        "so a word that a restart drops from the buffer is unused",
                          "dut.u_fft.u_stage1.in_valid"),
    ("u_fft_delay2", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_fft_delay2", 1): (fifo_load(2), "as for u_fft_delay1, in u_fft.u_stage2", "dut.u_fft.u_stage2.in_valid"),
    ("u_fft_delay3", 0): ("1'b0", "never, since corr_slice leaves p0_rdata open"),
    ("u_fft_delay3", 1): (fifo_load(3), "as for u_fft_delay1, in u_fft.u_stage3", "dut.u_fft.u_stage3.in_valid"),
    ("u_acc_bank0", 0): (readout(0), "u_egress takes every read-out beat (readout_flight[2]) into its buffer or its "
                                     "output register"),
    ("u_acc_bank0", 1): (f"(dut.u_accumulator.op_valid[3] && !dut.u_accumulator.op_first[3] "
                         f"&& !dut.u_accumulator.op_bank[3]) || ({readout(0)})",
                         "acc_old of u_accumulator takes the old word in stage 3 unless the frame is the first of "
                         "an integration, and u_egress takes the read-out beats"),
    ("u_acc_bank1", 0): (readout(1), "as for u_acc_bank0"),
    ("u_acc_bank1", 1): (f"(dut.u_accumulator.op_valid[3] && !dut.u_accumulator.op_first[3] "
                         f"&& dut.u_accumulator.op_bank[3]) || ({readout(1)})",
                         "as for u_acc_bank0"),
}
ENERGY = re.compile(r"(?:rise|fall)_power\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"\s*\)", re.S)


def ports():
    for macro in MACROS:
        for port in (0, 1):
            yield macro, port


def probe_bench(path, counts_file):
    count = 2 * len(MACROS)
    lines = ["module sram_probe;", "  corr_slice_tb bench ();", ""]
    for name in ("selected", "writes", "captures", "use_cycles", "used"):
        lines.append(f"  longint {name} [{count}];")
    lines += [f"  bit pending [{count}];", "  longint cycles;", "  longint ctl_cycles;", "",
              "  initial begin",
              "    cycles = 0;", "    ctl_cycles = 0;",
              "    for (int i = 0; i < " + str(count) + "; i++) begin",
              "      selected[i] = 0; writes[i] = 0; captures[i] = 0; use_cycles[i] = 0; used[i] = 0; pending[i] = 0;",
              "    end", "  end", ""]
    lines += ["  // the bench sets ctl_clk before core_clk, so a control edge is seen here as ctl_clk already high",
              "  always @(posedge bench.core_clk) begin", "    bit ctl_rise;", "    bit take;",
              "    ctl_rise = bench.ctl_clk === 1'b1;", "    cycles++;", "    if (ctl_rise) ctl_cycles++;"]
    for index, (macro, port) in enumerate(ports()):
        unit = f"bench.dut.{macro}"
        use = re.sub(r"\bdut\.", "bench.dut.", USERS[(macro, port)][0])
        capture = f"{unit}.p0_read_qq" if port == 0 else f"{unit}.p1_read_q"
        lines.append("")
        lines.append(f"    take = ({use}) === 1'b1;")
        lines.append(f"    if (take) use_cycles[{index}]++;")
        if len(USERS[(macro, port)]) > 2:
            handed = re.sub(r"\bdut\.", "bench.dut.", USERS[(macro, port)][2])
            lines.append(f"    if (({handed}) === 1'b1) used[{index}]++;")
        else:
            lines.append(f"    if (take && pending[{index}]) begin used[{index}]++; pending[{index}] = 0; end")
        lines.append(f"    if ({capture} === 1'b1) begin captures[{index}]++; pending[{index}] = 1; end")
        lines.append(f"    if ({unit}.p{port}_csb_q === 1'b0) selected[{index}]++;")
        if port == 0:
            lines.append(f"    if ({unit}.p0_csb_q === 1'b0 && {unit}.p0_web_q === 1'b0) writes[{index}]++;")
    lines += ["  end", "", "  final begin", "    int file;", f'    file = $fopen("{counts_file}", "w");',
              '    $fwrite(file, "cycles %0d %0d\\n", cycles, ctl_cycles);',
              f"    for (int i = 0; i < {count}; i++)",
              '      $fwrite(file, "port %0d %0d %0d %0d %0d %0d\\n", i, selected[i], writes[i], captures[i], '
              'use_cycles[i], used[i]);',
              "    $fclose(file);", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def read_counts(path):
    if not path.exists():
        fail(f"the simulation wrote no counts to {path}")
    cycles = None
    counts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "cycles" and len(fields) == 3:
                cycles = (int(fields[1]), int(fields[2]))
            elif fields[0] == "port" and len(fields) == 7:
                counts[int(fields[1])] = [int(value) for value in fields[2:]]
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot parse {line!r}")
    if cycles is None or len(counts) != 2 * len(MACROS):
        fail(f"{path}: {len(counts)} of {2 * len(MACROS)} ports")
    return cycles, counts


def clock_energy(path):
    text = need(path, "SRAM Liberty view").read_text()
    energies = {}
    for pin in ("clk0", "clk1"):
        start = text.find(f"pin({pin})")
        if start < 0:
            fail(f"{path}: no pin({pin})")
        end = text.find("pin(", start + 4)
        block = text[start:end if end > 0 else len(text)]
        whens = re.findall(r'when\s*:\s*"([^"]+)"', block)
        values = ENERGY.findall(block)
        if not whens or len(values) != 2 * len(whens):
            fail(f"{path}: internal power of {pin} does not parse")
        try:
            numbers = {float(value) for value in values}
        except ValueError:
            fail(f"{path}: internal power of {pin} does not parse")
        energies[pin] = (numbers, whens)
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checkout", required=True, help="clean checkout whose RTL and bench are measured")
    parser.add_argument("--run", help="sign-off run folder (default CHECKOUT/build/signoff/corr_slice-base)")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--out", help="folder of the tables (default WORK)")
    parser.add_argument("--case", default="workload")
    args = parser.parse_args()

    checkout = need(Path(args.checkout).resolve(), "checkout")
    run = Path(args.run).resolve() if args.run else checkout / "build/signoff/corr_slice-base"
    work = Path(args.work).resolve()
    out = Path(args.out).resolve() if args.out else work
    work.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    reference_figures, reference_clocks = read_run_log(run / "activity" / "run.log")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lib"
    energies = {cell: clock_energy(kit / f"{cell}_TT_1p8V_25C.lib") for cell in set(MACROS.values())}

    # workload run of the RTL
    design = json.loads(need(checkout / "design.json", "design.json").read_text())
    counts_file = work / "sram_counts.txt"
    counts_file.unlink(missing_ok=True)
    probe_bench(work / "sram_probe.sv", counts_file)
    _, figures = run_workload(checkout, work, [checkout / name for name in design["files"]],
                              [work / "sram_probe.sv"], "sram_probe", args.case, "srams")
    (cycles, ctl_cycles), counts = read_counts(counts_file)
    same_run(figures, reference_figures, {"core_clk": cycles, "ctl_clk": ctl_cycles}, reference_clocks,
             run / "activity" / "run.log")

    # ports
    rows = []
    for index, (macro, port) in enumerate(ports()):
        selected, writes, captures, use_cycles, used = counts[index]
        reads = selected - writes
        if captures != reads:
            fail(f"{macro} port {port}: {reads} read cycles but {captures} captures of the read data")
        pin = f"{macro}.u_macro.csb{port}"
        if pin not in activity:
            fail(f"no sign-off activity for {pin}")
        low = 1.0 - activity[pin][1]
        if abs(low - selected / cycles) > AGREEMENT:
            fail(f"{pin} is low at {selected / cycles:.4f} of the edges here and {low:.4f} of the time in the "
                 f"sign-off activity")
        rows.append({"macro": macro, "port": port, "selected": selected, "writes": writes, "reads": reads,
                     "use_cycles": use_cycles, "used": used, "unused": reads - used, "low": low,
                     "how": USERS[(macro, port)][1]})

    with open(out / "sram_ports.tsv", "w") as table:
        table.write(f"# {args.case} run of the RTL, {cycles} core_clk cycles: selected = csb low at a core_clk edge, "
                    f"reads used = captured read words that a user takes at least once\n")
        table.write("macro\tport\tselected\twrites\treads\treads_used\treads_unused\tuse_cycles\tselected_share\t"
                    "signoff_csb_low_share\tused_by\n")
        for row in rows:
            table.write(f"{row['macro']}\t{row['port']}\t{row['selected']}\t{row['writes']}\t{row['reads']}\t"
                        f"{row['used']}\t{row['unused']}\t{row['use_cycles']}\t{row['selected'] / cycles:.4f}\t"
                        f"{row['low']:.4f}\t{row['how']}\n")

    port_rows = [[literal(row["macro"]), row["port"], *[f"{row[name]:,}" for name in
                                                         ("selected", "writes", "reads", "used", "use_cycles")],
                  row["how"]] for row in rows]
    (out / "sram_ports.rst").write_text(list_table(
        "SRAM ports over the workload run",
        ["Macro", "Port", "Selected", "Writes", "Reads", "Reads used", "Use cycles", "Read data is used when"],
        port_rows, [13, 5, 8, 7, 7, 7, 7, 46]))

    # macro power against the Liberty clock energy
    power_rows = []
    with open(out / "sram_power.tsv", "w") as table:
        table.write("# instance table of the sign-off power at tt; clock energy from the kit's TT Liberty views, "
                    "pJ an edge (1 V x 1 pF), the same under every when condition\n")
        table.write("macro\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclk0_pj\tclk1_pj\t"
                    "clock_edges_per_s\tclock_energy_mw\n")
        total = 0.0
        for macro, cell in MACROS.items():
            name = f"{macro}.u_macro"
            if name not in instances:
                fail(f"no row {name} in the instance table")
            _, internal, switching, leakage, power = instances[name]
            energy = []
            for pin in ("clk0", "clk1"):
                numbers, whens = energies[cell][pin]
                if len(numbers) != 1:
                    fail(f"{cell} {pin}: the clock energy differs between {', '.join(whens)}")
                energy.append(next(iter(numbers)))
            rates = [activity.get(f"{name}.clk{port}", (None,))[0] for port in (0, 1)]
            if None in rates:
                fail(f"no sign-off activity for the clock pins of {name}")
            expected = sum(e * 1e-12 * rate for e, rate in zip(energy, rates))
            if abs(expected - internal) > 0.001 * internal:
                fail(f"{name}: internal power {internal * 1e3:.4f} mW, clock energy gives {expected * 1e3:.4f} mW")
            total += power
            power_rows.append([literal(macro), literal(cell), f"{internal * 1e3:.3f}", f"{switching * 1e3:.4f}",
                               f"{leakage * 1e3:.4f}", f"{power * 1e3:.3f}", f"{energy[0]:.4f}"])
            table.write(f"{macro}\t{cell}\t{internal * 1e3:.4f}\t{switching * 1e3:.4f}\t{leakage * 1e3:.4f}\t"
                        f"{power * 1e3:.4f}\t{energy[0]:.6g}\t{energy[1]:.6g}\t{rates[0]:.6g}\t{expected * 1e3:.4f}\n")

    power_rows.append(["**10 macros**", "", "", "", "", f"**{total * 1e3:.3f}**", ""])
    (out / "sram_power.rst").write_text(list_table(
        "SRAM macros in the instance table at tt",
        ["Macro", "Cell", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
         "Clock pin energy (pJ an edge)"], power_rows, [14, 30, 10, 10, 10, 10, 16]))

    print(f"sram access: {args.case} run of the RTL, {cycles} core_clk and {ctl_cycles} ctl_clk cycles, the same "
          f"figures and clock counts as the sign-off activity run")
    print(f"sram access: selects agree within {AGREEMENT} with the time each csb pin is low in the sign-off activity")
    over = [row for row in rows if row["unused"] > 0]
    for row in over:
        print(f"sram access: {row['macro']} port {row['port']}: {row['reads']} reads, {row['used']} used, "
              f"{row['unused']} unused")
    print(f"sram access: macros {total * 1e3:.3f} mW in the instance table; each one's internal power is its two "
          f"clock pins' edge energy, which the Liberty view gives the same selected or not")
    print(f"sram access: tables in {out}")


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        sys.exit(f"sram access: {error}")
