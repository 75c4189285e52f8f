#!/usr/bin/env python3
import copy
import hashlib
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases" / "eco_check"
CELL = "sky130_fd_sc_hd__"
NOTE = "written by tests/make_eco_cases.py"
ROW = 2720
SITE = 460
CHAIN = 60


class Design:
    """A small routed block: cells with their places, ports, supply stripes and nets."""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.ports = []

    def cell(self, name, master, column, row, orient="N"):
        self.cells[name] = [CELL + master, 4600 + SITE * column, 5440 + ROW * row, orient]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def port(self, name, direction, row):
        self.ports.append((name, direction, row))
        self.connect(name, "PIN", name)

    def def_text(self):
        escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
        lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 50000 ) ;",
                 f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, x, y, orient) in self.cells.items():
            source = " + SOURCE TIMING" if name.startswith("clkbuf_") else ""
            lines.append(f"    - {escape(name)} {master}{source} + PLACED ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for name, direction, row in self.ports:
            x = 0 if direction == "INPUT" else 200000
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER met3 ( -400 -150 ) ( 400 150 ) + FIXED ( {x} {5440 + ROW * row} ) N ;")
        lines += ["END PINS", "SPECIALNETS 2 ;"]
        for supply, offset in (("VPWR", 0), ("VGND", 13600)):
            lines.append(f"    - {supply} ( * {supply} ) + USE {'POWER' if supply == 'VPWR' else 'GROUND'}")
            lines.append(f"      + ROUTED met4 1600 + SHAPE STRIPE ( {20000 + offset} 5440 ) ( * 44560 )")
            lines.append(f"      NEW met4 1600 + SHAPE STRIPE ( {100000 + offset} 5440 ) ( * 44560 )")
            lines.append(f"      NEW met1 480 + SHAPE FOLLOWPIN ( 4600 {5440 + offset // 5} ) ( 195400 * ) ;")
        lines += ["END SPECIALNETS", f"NETS {len(self.nets)} ;"]
        for net, connections in self.nets.items():
            pins = [f"( {escape(instance)} {pin} )" for instance, pin in connections]
            lines.append(f"    - {escape(net)} " + " ".join(pins[:4]))
            for start in range(4, len(pins), 4):
                lines.append("      " + " ".join(pins[start:start + 4]))
            use = "CLOCK" if net.startswith("clknet") or net == "core_clk" else "SIGNAL"
            lines.append(f"      + USE {use}")
            lines.append("      + ROUTED met1 ( 10350 6970 ) ( 12190 * )")
            lines.append("      NEW met2 ( 12190 6970 ) ( * 9690 ) M1M2_PR ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)

    def verilog_text(self):
        escape = lambda name: f"\\{name} " if not name.replace("_", "a").isalnum() else name
        pins = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    pins.setdefault(instance, []).append((pin, net))
        names = [name for name, _, _ in self.ports]
        lines = [f"// {NOTE}", f"module eco_case ({', '.join(names)});"]
        lines += [f" {direction.lower()} {name};" for name, direction, _ in self.ports]
        lines += [f" wire {escape(net)};" for net in self.nets if net not in names]
        for name, (master, *_) in self.cells.items():
            connections = ", ".join(f".{pin}({escape(net)})" for pin, net in pins.get(name, []))
            lines.append(f" {master} {escape(name)} ({connections});")
        lines += ["endmodule", ""]
        return "\n".join(lines)


def start_design():
    """A root clock buffer with two leaves of three registers each, a chain of buffers between the first two
    registers, taps, decap and fill."""
    design = Design()
    design.port("core_clk", "INPUT", 6)
    design.port("d_in", "INPUT", 8)
    design.port("q_out", "OUTPUT", 6)
    design.cell("clkbuf_0_core_clk", "clkbuf_8", 20, 6)
    design.connect("core_clk", "clkbuf_0_core_clk", "A")
    design.connect("clknet_0_core_clk", "clkbuf_0_core_clk", "X")
    for leaf, row in ((0, 3), (1, 9)):
        name = f"clkbuf_leaf_{leaf}_core_clk"
        design.cell(name, "clkbuf_4", 60, row, "FS" if row % 2 else "N")
        design.connect("clknet_0_core_clk", name, "A")
        design.connect(f"clknet_leaf_{leaf}_core_clk", name, "X")

    data = "d_in"
    for index in range(6):
        name = f"reg_{index}"
        row = 3 if index < 3 else 9
        design.cell(name, "dfxtp_1", 80 + 40 * index, row, "FS" if row % 2 else "N")
        design.connect(f"clknet_leaf_{index // 3}_core_clk", name, "CLK")
        design.connect(data, name, "D")
        data = f"reg_{index}_q"
        design.connect(data, name, "Q")
        if index == 0:
            for link in range(CHAIN):
                buffer = f"chain_{link}"
                design.cell(buffer, "buf_1", 100 + 4 * (link % 30), 1 + link // 30)
                design.connect(data, buffer, "A")
                data = f"chain_{link}_x"
                design.connect(data, buffer, "X")
    design.cell("out_buffer", "buf_2", 400, 6)
    design.connect(data, "out_buffer", "A")
    design.connect("q_out", "out_buffer", "X")

    for index in range(8):
        design.cell(f"TAP_{index}", "tapvpwrvgnd_1", 50 * index, index % 4 * 3)
    for index in range(6):
        design.cell(f"FILLER_{index}", "decap_3" if index % 2 else "fill_1", 300 + 10 * index, 12)
    return design


def eco_design(start, clock_net="clknet_leaf_1_core_clk"):
    """Three new cells (one of them a register on clock_net), the output buffer resized, one decap taken out and
    one fill cell of the ECO's own in its place."""
    design = copy.deepcopy(start)
    design.cell("eco_case_1", "inv_1", 240, 10)
    design.connect("reg_3_q", "eco_case_1", "A")
    design.connect("eco_case_net_1", "eco_case_1", "Y")
    design.cell("eco_case_2", "nand2_1", 244, 10)
    design.connect("eco_case_net_1", "eco_case_2", "A")
    design.connect("d_in", "eco_case_2", "B")
    design.connect("eco_case_net_2", "eco_case_2", "Y")
    design.cell("eco_case_3", "dfxtp_1", 250, 9, "FS")
    design.connect("eco_case_net_2", "eco_case_3", "D")
    design.connect(clock_net, "eco_case_3", "CLK")
    design.cells["out_buffer"][0] = CELL + "buf_4"
    del design.cells["FILLER_3"]
    design.cell("eco_case_FILLER_0", "fill_1", 330, 12)
    return design


def write(folder, design, record):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "6_final.def").write_text(design.def_text())
    (folder / "6_final.v").write_text(design.verilog_text())
    (folder / "eco.sha256").write_text(record)


def main():
    start = start_design()
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "start.def").write_text(start.def_text())
    (CASES / "start.v").write_text(start.verilog_text())
    record = "".join(f"{hashlib.sha256((CASES / name).read_bytes()).hexdigest()}  tests/cases/eco_check/{name}\n"
                     for name in ("start.def", "start.v"))

    write(CASES / "pass", eco_design(start), record)
    write(CASES / "stale", eco_design(start), record.replace(record[:8], "00000000", 1))

    moved = eco_design(start)
    moved.cells["clkbuf_leaf_0_core_clk"][1] += 6 * SITE
    write(CASES / "clock_moved", moved, record)

    # 3 + 247 added and 51 moved: one over the limit of 300
    crowded = eco_design(start)
    for index in range(247):
        crowded.cell(f"eco_case_spare_{index}", "buf_1", 4 * (index % 100), 13 + index // 100)
    for link in range(51):
        crowded.cells[f"chain_{link}"][2] += 6 * ROW
    write(CASES / "over_limit", crowded, record)

    write(CASES / "flop_off_leaf", eco_design(start, clock_net="clknet_0_core_clk"), record)


if __name__ == "__main__":
    main()
