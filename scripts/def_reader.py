"""Small reader for the placed DEF and the LEF sizes that the project's own checks need."""
import re
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orientation: str
    width: float = 0.0
    height: float = 0.0


@dataclass
class Pin:
    name: str
    net: str
    use: str
    layers: list = field(default_factory=list)
    x: float = 0.0
    y: float = 0.0


@dataclass
class Design:
    die: tuple
    rows: list
    components: dict
    pins: dict
    nets: dict
    special_layers: set


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) / units for value in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    rows = []
    for origin_x, origin_y, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        left, bottom = int(origin_x) / units, int(origin_y) / units
        rows.append((left, bottom, left + int(count_x) * int(step_x) / units))

    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = Component(name, master, int(x) / units, int(y) / units, orientation, width, height)

    pins = {}
    for record in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", record)
        pin = Pin(match.group(1), match.group(2), use.group(1) if use else "SIGNAL")
        pin.layers = re.findall(r"\+\s+LAYER\s+(\S+)", record)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if placed:
            pin.x, pin.y = int(placed.group(1)) / units, int(placed.group(2)) / units
        pins[pin.name] = pin

    nets = {}
    for record in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", record)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])

    special_layers = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", special.group(1)))
    return Design(die, rows, components, pins, nets, special_layers)


def edge_of(pin, die, tolerance=0.5):
    left, bottom, right, top = die
    if abs(pin.x - left) < tolerance:
        return "west"
    if abs(pin.x - right) < tolerance:
        return "east"
    if abs(pin.y - bottom) < tolerance:
        return "south"
    if abs(pin.y - top) < tolerance:
        return "north"
    return "inside"
