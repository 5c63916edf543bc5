#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets.

Checks the outline, macro orientation and columns, keep-outs around macros, pin
edges and layers, supply pins, the routing layer settings and the scan chains,
which are traced from each scan_in port through buffers to its scan_out port.
"""
import argparse
import re
import sys
from collections import defaultdict

from def_reader import edge_of, lef_sizes, read_def

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)")
REGISTER = re.compile(r"^(SDFH|DFF|ASYNC_DFF)")
KEEP_OUT_UM = 2.0

BANK = {
    "aspect_ratio": 1.2,
    "pin_edges": {"": "east"},
    "top_layer": "M6",
    "supply_layer": "M6",
    "chains": {0: "clk", 1: "clk"},
}
TOP = {
    "pin_edges": {"hu_": "south", "gu_": "south", "lk_": "south", "jr_": "north", "wb_": "north",
                  "apb_": "north", "pclk": "north", "presetn": "north"},
    "top_layer": "M7",
    "supply_layer": "M9",
    "chains": {0: "clk", 1: "pclk"},
    "bank_channel_max_um": 10.0,
}


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def setting(setup_path, name):
    with open(setup_path) as handle:
        match = re.search(rf"^set {name} (\S+)", handle.read(), re.M)
    return match.group(1) if match else None


def connectivity(design):
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, terminals in design.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                pin_nets[pin] = net
                continue
            pin_nets[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return loads, drivers, pin_nets


def trace_chain(design, index, loads, pin_nets):
    """Flops from scan_in[index] to scan_out[index], through buffers; None where the chain breaks."""
    net = pin_nets.get(f"scan_in[{index}]")
    end_net = pin_nets.get(f"scan_out[{index}]")
    flops = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        next_net = None
        pending = [net]
        reached_end = False
        while pending:
            current = pending.pop()
            if current == end_net:
                reached_end = True
            for instance, pin in loads.get(current, []):
                master = design.components[instance].master if instance in design.components else ""
                if pin == "SI":
                    next_net = pin_nets.get((instance, "QN"))
                    flops.append(instance)
                elif BUFFER.match(master):
                    pending.append(pin_nets.get((instance, "Y")))
        if next_net is None:
            return flops if reached_end else None
        net = next_net
    return None


def clock_of(design, instance, drivers, pin_nets):
    net = pin_nets.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        if net not in drivers:
            ports = [name for name, port_net in pin_nets.items() if isinstance(name, str) and port_net == net]
            return ports[0] if ports else None
        driver, _ = drivers[net]
        master = design.components[driver].master
        if master.startswith("ICG"):
            net = pin_nets.get((driver, "CLK"))
        elif BUFFER.match(master) or master.startswith(("INV", "CKINV")):
            net = pin_nets.get((driver, "A"))
        else:
            return None
    return None


def crossing_endpoint(design, instance, drivers, pin_nets):
    own = clock_of(design, instance, drivers, pin_nets)
    frontier = [pin_nets.get((instance, "D"))]
    for _ in range(4):
        following = []
        for net in frontier:
            if net is None or net not in drivers:
                continue
            driver, _ = drivers[net]
            if REGISTER.match(design.components[driver].master):
                if clock_of(design, driver, drivers, pin_nets) != own:
                    return True
                continue
            following += [pin_nets.get((driver, pin)) for pin in ("A", "B", "C", "D", "A1", "A2", "B1", "B2", "S")]
        frontier = following
    return False


def check_scan(design, chains, check):
    loads, drivers, pin_nets = connectivity(design)
    scan_flops = {name for name, item in design.components.items() if item.master.startswith("SDFH")}
    plain_flops = [name for name, item in design.components.items() if item.master.startswith("DFFHQN")]
    check.expect(not plain_flops, f"every plain flop is a scan flop ({len(plain_flops)} left)")
    stitched = set()
    for index, clock in chains.items():
        flops = trace_chain(design, index, loads, pin_nets)
        if flops is None:
            check.expect(False, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]")
            continue
        clocks = {clock_of(design, flop, drivers, pin_nets) for flop in flops}
        check.expect(bool(flops), f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(flops)} flops)")
        check.expect(clocks == {clock}, f"chain {index} holds only {clock} registers ({sorted(map(str, clocks))})")
        if flops:
            check.expect(not crossing_endpoint(design, flops[-1], drivers, pin_nets),
                         f"chain {index} does not end on a synchroniser's first stage ({flops[-1]})")
        stitched.update(flops)
    check.expect(stitched == scan_flops, f"every scan flop is on a chain ({len(scan_flops - stitched)} left off)")


def check_pins(design, edges, top_layer, supply_layer, check):
    wrong_edge = []
    wrong_layer = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        expected = None
        for prefix, edge in edges.items():
            if pin.name.startswith(prefix) and (expected is None or len(prefix) > len(expected[0])):
                expected = (prefix, edge)
        if expected is not None and edge_of(pin, design.die) != expected[1]:
            wrong_edge.append(pin.name)
        if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer) for layer in pin.layers):
            wrong_layer.append(pin.name)
    check.expect(not wrong_edge, f"signal pins on their edges ({len(wrong_edge)} misplaced{': ' + ', '.join(wrong_edge[:5]) if wrong_edge else ''})")
    check.expect(not wrong_layer, f"signal pins on {top_layer} or below ({len(wrong_layer)} above)")
    supply = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supply for layer in pin.layers}
    check.expect(bool(supply) and supply_layers <= {supply_layer},
                 f"supply pins on {supply_layer} ({sorted(supply_layers)})")


def check_keep_outs(design, check):
    macros = [item for item in design.components.values() if "ASAP7" not in item.master]
    intruders = []
    for cell in design.components.values():
        if "ASAP7" not in cell.master:
            continue
        for macro in macros:
            if (cell.x < macro.x + macro.width + KEEP_OUT_UM - 0.01 and cell.x + cell.width > macro.x - KEEP_OUT_UM + 0.01
                    and cell.y < macro.y + macro.height + KEEP_OUT_UM - 0.01
                    and cell.y + cell.height > macro.y - KEEP_OUT_UM + 0.01):
                intruders.append(cell.name)
                break
    check.expect(not intruders, f"no cell within {KEEP_OUT_UM} um of a macro ({len(intruders)} inside)")


def check_bank(design, setup, check):
    left, bottom, right, top = design.die
    ratio = (top - bottom) / (right - left)
    check.expect(abs(ratio - BANK["aspect_ratio"]) <= 0.02, f"outline {right - left:.2f} x {top - bottom:.2f} um, 1.2 tall to 1 wide ({ratio:.3f})")
    srams = sorted((item for item in design.components.values() if item.master == "fakeram_256x64"), key=lambda item: (item.x, item.y))
    check.expect(len(srams) == 4, f"four way SRAMs ({len(srams)})")
    if len(srams) == 4:
        west, east = srams[:2], srams[2:]
        check.expect(west[0].x == west[1].x and east[0].x == east[1].x, "SRAMs stand in two columns of two")
        check.expect(all(item.orientation == "FN" for item in west), "west column mirrored, pins facing east")
        check.expect(all(item.orientation == "N" for item in east), "second column unmirrored, pins facing west")
        strip = east[0].x - (west[0].x + west[0].width)
        check.expect(strip > 2 * KEEP_OUT_UM, f"read strip between the columns ({strip:.1f} um)")
        check.expect(east[0].x + east[0].width < (left + right) / 2 + (right - left) * 0.25, "SRAMs in the west part")
    check_pins(design, BANK["pin_edges"], BANK["top_layer"], BANK["supply_layer"], check)
    check.expect(setting(setup, "max_routing_layer") == BANK["top_layer"], f"signal routing up to {BANK['top_layer']} in the settings")
    check.expect(setting(setup, "power_pin_layer") == BANK["supply_layer"], f"supply pins on {BANK['supply_layer']} in the settings")
    check.expect(max(design.special_layers, key=LAYER_ORDER.index, default="M1") == BANK["supply_layer"],
                 f"grid reaches {BANK['supply_layer']} and no higher ({sorted(design.special_layers)})")


def check_top(design, setup, check):
    banks = {name: item for name, item in design.components.items() if item.master == "mje_bank"}
    check.expect(sorted(banks) == ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "four partitions u_bank0 to u_bank3")
    if len(banks) == 4:
        middle_x = (design.die[0] + design.die[2]) / 2
        middle_y = (design.die[1] + design.die[3]) / 2
        places = {"u_bank0": ("west", "south", "N"), "u_bank2": ("west", "north", "N"),
                  "u_bank1": ("east", "south", "FN"), "u_bank3": ("east", "north", "FN")}
        for name, (side, level, orientation) in places.items():
            bank = banks[name]
            centre_x, centre_y = bank.x + bank.width / 2, bank.y + bank.height / 2
            check.expect((centre_x < middle_x) == (side == "west") and (centre_y < middle_y) == (level == "south"),
                         f"{name} in the {level}-{side}")
            check.expect(bank.orientation == orientation, f"{name} orientation {orientation} ({bank.orientation})")
        for lower, upper in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3")):
            channel = banks[upper].y - (banks[lower].y + banks[lower].height)
            check.expect(0 <= channel <= TOP["bank_channel_max_um"], f"channel {lower} to {upper} {channel:.2f} um")
        spine = (banks["u_bank0"].x + banks["u_bank0"].width, banks["u_bank1"].x)
        srams = [item for item in design.components.values() if item.master in ("fakeram_256x128", "fakeregfile_128x64")]
        check.expect(all(spine[0] <= item.x and item.x + item.width <= spine[1] and item.y > middle_y - 40 for item in srams),
                     f"top SRAMs in the spine's north part ({len(srams)})")
    check_pins(design, TOP["pin_edges"], TOP["top_layer"], TOP["supply_layer"], check)
    check.expect(setting(setup, "max_routing_layer") == TOP["top_layer"], f"signal routing up to {TOP['top_layer']} in the settings")
    check.expect({"M8", "M9"} <= design.special_layers, f"supply mesh on M8 and M9 ({sorted(design.special_layers)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mje_bank", "sargasso_mje"])
    parser.add_argument("placed_def")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    design = read_def(args.placed_def, lef_sizes(args.lef))
    check = Checker()
    print(f"floorplan of {args.level}:")
    if args.level == "mje_bank":
        check_bank(design, args.setup, check)
        chains = BANK["chains"]
    else:
        check_top(design, args.setup, check)
        chains = TOP["chains"]
    check_keep_outs(design, check)
    check_scan(design, chains, check)
    if check.failures:
        print(f"FAIL floorplan: {len(check.failures)} of the targets missed")
        return 1
    print("PASS floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
