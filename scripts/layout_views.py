import re
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def number(settings, name):
    return float(settings[name])


def read_lef_macros(paths):
    """Size, class and pins (direction, layer rectangles) of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "logic", "timescale", "defparam"}


def read_netlist(path):
    """Modules of a structural Verilog netlist as {module: [(master, instance), ...]}."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    current = None
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[current] = []
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
            statement = " ".join(words)
            if words[0] == "module":
                current = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statement).group(1)
                modules[current] = []
                continue
        if current is None or words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = instance.match(statement)
        if match:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            modules[current].append((match.group(1), name))
    return modules


def flatten(modules, top, prefix=""):
    for master, name in modules[top]:
        if master in modules:
            yield from flatten(modules, master, prefix + name + ".")
        else:
            yield master, prefix + name


def scan_twin(master, cells):
    match = re.match(r"(sky130_fd_sc_hd__)(e?df\w+)$", master)
    if match:
        twin = match.group(1) + "s" + match.group(2)
        if twin in cells:
            return twin
    return None


def is_scan_flop(master):
    return re.match(r"sky130_fd_sc_hd__se?df\w+$", master) is not None


class Def:

    def __init__(self, path):
        text = Path(path).read_text()
        self.counts = {}
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append({"site": site, "x": int(x) / self.units, "y": int(y) / self.units,
                              "count": int(count_x) * int(count_y), "step": int(step_x) / self.units})
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.special_nets = self._nets(self._section(text, "SPECIALNETS"))
        self.nets = self._nets(self._section(text, "NETS"))
        for name, parsed in (("COMPONENTS", len(self.components)), ("NETS", len(self.nets)),
                             ("SPECIALNETS", len(self.special_nets)),
                             ("PINS", sum(len(shapes) for shapes in self.pins.values()))):
            if parsed != self.counts.get(name, 0):
                raise ValueError(f"{path}: {name} declares {self.counts.get(name, 0)} records, {parsed} were read")

    def _section(self, text, name):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
        if not match:
            return ""
        self.counts[name] = int(match.group(1))
        return match.group(2)

    def _components(self, body):
        components = {}
        for record in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", record)
            components[name] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.units for v in halo.groups()) if halo else None,
            }
        return components

    def _pins(self, body):
        pins = {}
        for record in body.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
            if not match:
                continue
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", record)
            use = re.search(r"\+\s*USE\s+(\w+)", record)
            layers = []
            for layer in re.finditer(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                     r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                layers.append((layer.group(1),) + tuple(int(v) / self.units for v in layer.groups()[1:]))
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record)
            pins.setdefault(match.group(1).replace("\\", ""), []).append({
                "net": match.group(2).replace("\\", ""),
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            })
        return pins

    def _blockages(self, body):
        blockages = []
        for record in body.split(";"):
            if not record.strip():
                continue
            kind = "placement" if re.search(r"-\s*PLACEMENT", record) else "routing"
            layer = re.search(r"-\s*LAYER\s+(\S+)", record)
            soft = re.search(r"\+\s*SOFT", record) is not None
            partial = re.search(r"\+\s*PARTIAL\s+([\d.]+)", record)
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                blockages.append({"kind": kind, "layer": layer.group(1) if layer else None, "soft": soft,
                                  "partial": float(partial.group(1)) if partial else None,
                                  "rect": tuple(int(v) / self.units for v in rect.groups())})
        return blockages

    def _nets(self, body):
        nets = {}
        for record in re.split(r";\s*\n", body):
            match = re.match(r"\s*-\s+(\S+)", record)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            head = record.split("+", 1)[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\s+(\w+)", record))
            wires = {layer for layer, width, shape in
                     re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", record)
                     if int(width) > 0 and shape != "DRCFILL"}
            use = re.search(r"\+\s*USE\s+(\w+)", record)
            nets[name] = {"pins": pins, "layers": layers, "wires": wires, "use": use.group(1) if use else "SIGNAL"}
        return nets
