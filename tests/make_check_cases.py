#!/usr/bin/env python3
import os
import re
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases"
CELL = "sky130_fd_sc_hd__"
NOTE = "written by tests/make_check_cases.py"
SRAM = "sky130_sram_1kbyte_1rw1r_8x1024_8"
SRAM_LEF = Path(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef", f"{SRAM}.lef")


def scan_netlist(stuck_chain):
    """Eight short chains through the cell kinds of the layout: plain and reset scan flops, a clock gate, the test
    clock mux, a lockup latch, buffers and an inverter. In stuck_chain one register is held in reset."""
    header = [f"// {NOTE}",
              "module scan_case (core_clk, ctl_clk, core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in, scan_out);",
              " input core_clk;", " input ctl_clk;", " input core_rst_n;", " input ctl_rst_n;", " input test_mode;",
              " input scan_en;", " input [7:0] scan_in;", " output [7:0] scan_out;", ""]
    lines = []
    lines.append(f" {CELL}conb_1 tie (.HI(tie_hi), .LO(tie_lo));")
    lines.append(f" {CELL}mux2_2 ctl_mux (.A0(ctl_clk), .A1(core_clk), .S(test_mode), .X(ctl_clock));")
    lines.append(f" {CELL}mux2_1 reset_mux (.A0(tie_lo), .A1(core_rst_n), .S(test_mode), .X(reset_n));")
    lines.append(f" {CELL}sdlclkp_1 gate (.CLK(core_clk), .GATE(tie_lo), .SCE(scan_en), .GCLK(gated_clock));")
    for chain in range(8):
        lines.append(f" {CELL}buf_1 in_{chain} (.A(scan_in[{chain}]), .X(c{chain}_0));")
        net = f"c{chain}_0"
        for index in range(3):
            name = f"f{chain}_{index}"
            clock = "core_clk"
            if chain == 6:
                clock = "gated_clock"
            if chain == 4 and index < 2:
                clock = "ctl_clock"
            q = f"c{chain}_{index + 1}"
            if index == 1:
                reset = "tie_lo" if chain == stuck_chain else "reset_n"
                lines.append(f" {CELL}sdfrtp_1 {name} (.CLK({clock}), .D(tie_lo), .SCD({net}), .SCE(scan_en), "
                             f".RESET_B({reset}), .Q({q}));")
            else:
                lines.append(f" {CELL}sdfxtp_1 {name} (.CLK({clock}), .D(tie_lo), .SCD({net}), .SCE(scan_en), "
                             f".Q({q}));")
            net = q
            if chain == 4 and index == 1:
                lines.append(f" {CELL}dlxtn_1 lockup_4 (.D({net}), .GATE_N(ctl_clock), .Q(c4_lockup));")
                net = "c4_lockup"
            if chain == 3 and index == 0:
                lines.append(f" {CELL}inv_1 flip_3 (.A({net}), .Y(c3_flipped));")
                net = "c3_flipped"
        lines.append(f" {CELL}buf_2 out_{chain} (.A({net}), .X(scan_out[{chain}]));")
    ports = {"core_clk", "ctl_clk", "core_rst_n", "ctl_rst_n", "test_mode", "scan_en"}
    nets = []
    for line in lines:
        for net in re.findall(r"\.\w+\((\w+)\)", line):
            if net not in ports and net not in nets:
                nets.append(net)
    wires = [f" wire {net};" for net in nets] + [""]
    return "\n".join(header + wires + lines + ["endmodule", ""])


class Layout:
    """A small placed DEF: cells by name, master and place, nets by their pins."""

    def __init__(self, design, width=400000, height=200000):
        self.design = design
        self.width = width
        self.height = height
        self.components = []
        self.pins = []
        self.nets = {}

    def cell(self, name, master, x, y):
        self.components.append((name, CELL + master, x, y))

    def macro(self, name, master, x, y):
        self.components.append((name, master, x, y))

    def port(self, name, direction, y):
        x = 0 if direction == "INPUT" else self.width
        self.pins.append((name, direction, x, y))
        self.connect(name, "PIN", name)

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def text(self):
        escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
        lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;", ""]
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y in self.components:
            lines.append(f"    - {escape(name)} {master} + PLACED ( {x} {y} ) N ;")
        lines += ["END COMPONENTS", "", f"PINS {len(self.pins)} ;"]
        for name, direction, x, y in self.pins:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( {x} {y} ) N ;")
        lines += ["END PINS", "", f"NETS {len(self.nets)} ;"]
        for net, connections in self.nets.items():
            pins = " ".join(f"( {escape(instance)} {pin} )" for instance, pin in connections)
            lines.append(f"    - {escape(net)} {pins} ;")
        lines += ["END NETS", "", "END DESIGN", ""]
        return "\n".join(lines)


def clock_layout(balanced):
    """core_clk: a root buffer and two branches of four registers, the second behind eight more buffers unless
    balanced. ctl_clk: three registers behind two buffers, or on the port's own net unless balanced."""
    layout = Layout("clock_case")
    for port, y in (("core_clk", 100000), ("ctl_clk", 60000), ("d_in", 140000)):
        layout.port(port, "INPUT", y)
    layout.port("q_out", "OUTPUT", 100000)

    layout.cell("core_root", "clkbuf_4", 20000, 100000)
    layout.connect("core_clk", "core_root", "A")
    layout.connect("core_trunk", "core_root", "X")
    branches = []
    for branch, y in ((0, 140000), (1, 60000)):
        layout.cell(f"core_branch_{branch}", "clkbuf_4", 100000, y)
        layout.connect("core_trunk", f"core_branch_{branch}", "A")
        net = f"core_leaf_{branch}"
        layout.connect(net, f"core_branch_{branch}", "X")
        if branch == 1 and not balanced:
            for index in range(8):
                layout.cell(f"core_delay_{index}", "clkbuf_1", 110000 + 10000 * index, y)
                layout.connect(net, f"core_delay_{index}", "A")
                net = f"core_delay_{index}_x"
                layout.connect(net, f"core_delay_{index}", "X")
        branches.append((net, y))

    data = "d_in"
    count = 0
    for net, y in branches:
        for index in range(4):
            name = f"core_reg_{count}"
            layout.cell(name, "dfxtp_1", 200000 + 20000 * index, y)
            layout.connect(net, name, "CLK")
            layout.connect(data, name, "D")
            data = f"{name}_q"
            layout.connect(data, name, "Q")
            count += 1

    net = "ctl_clk"
    if balanced:
        for index in range(2):
            layout.cell(f"ctl_buffer_{index}", "clkbuf_4", 20000 + 40000 * index, 40000)
            layout.connect(net, f"ctl_buffer_{index}", "A")
            net = f"ctl_buffer_{index}_x"
            layout.connect(net, f"ctl_buffer_{index}", "X")
    for index in range(3):
        name = f"ctl_reg_{index}"
        layout.cell(name, "dfxtp_1", 100000 + 20000 * index, 20000)
        layout.connect(net, name, "CLK")
        layout.connect(data, name, "D")
        data = f"{name}_q"
        layout.connect(data, name, "Q")
    layout.cell("out_buffer", "buf_2", 380000, 100000)
    layout.connect(data, "out_buffer", "A")
    layout.connect("q_out", "out_buffer", "X")
    return layout.text()


def reserve_layout():
    """The accumulator's adder register behind a chain of 56 buffers, and one rotator table register one inverter
    after the phase."""
    layout = Layout("reserve_case")
    layout.port("core_clk", "INPUT", 100000)
    layout.cell("clock_root", "clkbuf_8", 20000, 100000)
    layout.connect("core_clk", "clock_root", "A")
    layout.connect("clock", "clock_root", "X")

    registers = [("u_accumulator.acc_old[7]$_DFF_P_", 40000, 140000),
                 ("u_accumulator.acc_sum[7]$_DFF_P_", 380000, 140000),
                 ("u_rotator_a.phase_q[59]$_DFF_P_", 40000, 40000),
                 ("u_rotator_a.cosine_1_q[2]$_DFF_P_", 80000, 40000)]
    for name, x, y in registers:
        layout.cell(name, "dfxtp_1", x, y)
        layout.connect("clock", name, "CLK")

    net = "acc_old_q"
    layout.connect(net, registers[0][0], "Q")
    for index in range(56):
        name = f"adder_{index}"
        layout.cell(name, "buf_1", 50000 + 6000 * index, 140000)
        layout.connect(net, name, "A")
        net = f"adder_{index}_x"
        layout.connect(net, name, "X")
    layout.connect(net, registers[1][0], "D")
    layout.connect("acc_sum_q", registers[1][0], "Q")
    layout.connect("acc_sum_q", registers[0][0], "D")

    layout.cell("table", "inv_1", 60000, 40000)
    layout.connect("phase_q", registers[2][0], "Q")
    layout.connect("phase_q", "table", "A")
    layout.connect("table_y", "table", "Y")
    layout.connect("table_y", registers[3][0], "D")
    layout.connect("cosine_q", registers[3][0], "Q")
    layout.connect("cosine_q", registers[2][0], "D")
    return layout.text()


def sram_pins():
    """The macro's outline and the centre of the first shape of each input pin, in nm from its origin."""
    text = SRAM_LEF.read_text()
    width, height = (round(float(size) * 1000) for size in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if "DIRECTION INPUT" in match.group(2):
            x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT ([\d.\s]+);", match.group(2)).group(1).split())
            pins[match.group(1)] = (round((x0 + x1) * 500), round((y0 + y1) * 500))
    return width, height, pins


def sram_layout(variant):
    """One macro with a sdfxtp_1 at each data, address, mask and control pin, and a clock leaf of its own at each
    clock pin. In slow the register at addr0[3] reaches its pin through a buf_1 about 1.3 mm away; in open nothing
    drives csb1."""
    layout = Layout("sram_case", 1800000, 700000)
    layout.port("core_clk", "INPUT", 350000)
    layout.port("d_in", "INPUT", 600000)
    origin_x, origin_y = 1100000, 120000
    layout.macro("u_ram.u_macro", SRAM, origin_x, origin_y)
    width, height, pins = sram_pins()

    layout.cell("tie", "conb_1", 1000000, 60000)
    layout.connect("tie_lo", "tie", "LO")
    layout.cell("clock_root", "clkbuf_8", 1050000, 350000)
    layout.connect("core_clk", "clock_root", "A")
    layout.connect("clock_trunk", "clock_root", "X")

    sides = {}
    for pin, (x, y) in pins.items():
        side = "west" if x < 2000 else "east" if x > width - 2000 else "south" if y < 2000 else "north"
        sides.setdefault(side, []).append((pin, origin_x + x, origin_y + y))

    for side, entries in sides.items():
        registers = []
        for index, (pin, x, y) in enumerate(sorted(entries, key=lambda entry: entry[1:])):
            name = re.sub(r"\W+", "_", pin).strip("_")
            if pin.startswith("clk"):
                leaf_x = x - 4000 if side == "west" else x + 2000
                layout.cell(f"clock_leaf_{name}", "clkbuf_2", leaf_x, y - 1360)
                layout.connect("clock_trunk", f"clock_leaf_{name}", "A")
                layout.connect(f"clock_{name}", f"clock_leaf_{name}", "X")
                layout.connect(f"clock_{name}", "u_ram.u_macro", pin)
                continue
            if variant == "open" and pin == "csb1":
                continue
            if side == "west":
                place = (x - 12000, y - 1360)
            elif side == "east":
                place = (x + 2000, y - 1360)
            elif side == "south":
                place = (x - 4830, y - 4720 - 2720 * (index % 2))
            else:
                place = (x - 4830, y + 2000 + 2720 * (index % 2))
            register = f"{name}_reg"
            layout.cell(register, "sdfxtp_1", *place)
            registers.append((register, place))
            layout.connect("d_in", register, "D")
            layout.connect("tie_lo", register, "SCD")
            layout.connect("tie_lo", register, "SCE")
            net = f"{name}_q"
            layout.connect(net, register, "Q")
            if variant == "slow" and pin == "addr0[3]":
                layout.cell("weak_driver", "buf_1", 100000, 650000)
                layout.connect(net, "weak_driver", "A")
                net = "weak_driver_x"
                layout.connect(net, "weak_driver", "X")
            layout.connect(net, "u_ram.u_macro", pin)

        # one clock leaf for the registers of each side
        leaf = f"clock_leaf_{side}"
        leaf_x = sum(place[0] for _, place in registers) // len(registers)
        leaf_y = sum(place[1] for _, place in registers) // len(registers)
        layout.cell(leaf, "clkbuf_4", leaf_x, leaf_y)
        layout.connect("clock_trunk", leaf, "A")
        layout.connect(f"clock_{side}", leaf, "X")
        for register, _ in registers:
            layout.connect(f"clock_{side}", register, "CLK")
    return layout.text()


def main():
    (CASES / "scan_shift").mkdir(parents=True, exist_ok=True)
    (CASES / "scan_shift" / "good.v").write_text(scan_netlist(stuck_chain=None))
    (CASES / "scan_shift" / "stuck_reset.v").write_text(scan_netlist(stuck_chain=5))
    (CASES / "clock_report").mkdir(parents=True, exist_ok=True)
    (CASES / "clock_report" / "balanced.def").write_text(clock_layout(balanced=True))
    (CASES / "clock_report" / "unbalanced.def").write_text(clock_layout(balanced=False))
    (CASES / "reserve").mkdir(parents=True, exist_ok=True)
    (CASES / "reserve" / "paths.def").write_text(reserve_layout())
    (CASES / "sram_slew").mkdir(parents=True, exist_ok=True)
    for variant in ("driven", "slow", "open"):
        (CASES / "sram_slew" / f"{variant}.def").write_text(sram_layout(variant))


if __name__ == "__main__":
    main()
