"""Reader for the structural Verilog that flow/lib/synth.tcl writes, with the cut views that the ECO
compares and copies: a module's logic between its ports, registers and the pins of its sub-units."""

import glob
import os
import re
import subprocess

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []
        self.text = ""

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction[port] == direction:
                result.extend(self.bits(port))
        return result


def split_expression(text):
    """bit names of a connection, most significant first"""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        parts = []
        depth = 0
        current = ""
        for char in inner + ",":
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        result = []
        for part in parts:
            result.extend(split_expression(part))
        return result
    match = re.fullmatch(r"(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        raise ValueError(f"unread connection: {text}")
    name = plain(match.group(1))
    if match.group(2) is None:
        return [("whole", name)]
    if match.group(3) is None:
        return [f"{name}[{match.group(2)}]"]
    msb, lsb = int(match.group(2)), int(match.group(3))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (" + IDENTIFIER + r")\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(plain(match.group(1).strip()))
        module.text = match.group(0)
        module.ports = [plain(port.strip()) for port in match.group(2).split(",") if port.strip()]
        body = match.group(3)
        for declaration in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;",
                                       body, re.M):
            name = plain(declaration.group(4))
            if declaration.group(1) != "wire":
                module.direction[name] = declaration.group(1)
            if declaration.group(2) is not None:
                module.width[name] = (int(declaration.group(2)), int(declaration.group(3)))
        for instance in re.finditer(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", body, re.M | re.S):
            kind = plain(instance.group(1).strip())
            if kind in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(" + IDENTIFIER + r")\s*\(", instance.group(3)):
                start = pin.end()
                depth = 1
                position = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(instance.group(3)[position], 0)
                    position += 1
                bits = []
                for bit in split_expression(instance.group(3)[start:position - 1]):
                    bits.extend(module.bits(bit[1]) if isinstance(bit, tuple) else [bit])
                connections[plain(pin.group(1).strip())] = bits
            module.cells.append((kind, plain(instance.group(2).strip()), connections))
        modules[module.name] = module
    return modules


class Library:
    """pin directions and kinds of the kit's cells and macros, from their Liberty files"""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.tie = set()
        for path in paths:
            text = open(path).read()
            widths = {}
            for group in re.finditer(r"^\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.M | re.S):
                width = re.search(r"bit_width\s*:\s*(\d+)", group.group(2))
                if width:
                    widths[group.group(1)] = int(width.group(1))
            starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)]
            for index, match in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                body = text[match.end():end]
                name = match.group(1)
                outputs, inputs = [], []
                for bus in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;"
                                       r"(.*?)direction\s*:\s*\"?(\w+)", body, re.M | re.S):
                    bits = [f"{bus.group(1)}[{bit}]" for bit in range(widths[bus.group(2)])]
                    (outputs if bus.group(4) == "output" else inputs).extend(bits)
                for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\s\")\[]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)",
                                       body, re.M | re.S):
                    (outputs if pin.group(3) == "output" else inputs).append(pin.group(1))
                self.outputs[name] = outputs
                self.inputs[name] = inputs
                if (re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|memory\s*\(", body, re.M)
                        or not os.path.basename(path).startswith("asap7sc7p5t_")):
                    self.sequential.add(name)
                if not inputs and re.search(r"function\s*:\s*\"[01]\"", body):
                    self.tie.add(name)

    def known(self, kind):
        return kind in self.outputs


def kit_library(lib_cache, blocks=()):
    paths = sorted(glob.glob(os.path.join(lib_cache, "asap7sc7p5t_*_SS_nldm_*.lib")))
    paths += sorted(glob.glob(os.path.join(lib_cache, "fake*_slow.lib")))
    return Library(paths + list(blocks))


class Cut:
    """The combinational logic of one module, with the units named in `flatten` merged into it. Leaves are
    its inputs, register outputs and the outputs of other sub-units; roots are its outputs, register
    inputs and the inputs of other sub-units. Names of cells and nets carry the path below the module."""

    def __init__(self, modules, top, flatten, library):
        self.library = library
        self.parent = {}
        self.cells = {}
        self.registers = {}
        self.units = {}
        self.top = modules[top]
        self._walk(modules, self.top, "", flatten)
        self.leaves = {}
        self.roots = {}
        for bit in self.top.port_bits("input"):
            self.leaves[f"in:{bit}"] = self.net(bit)
        for bit in self.top.port_bits("output"):
            self.roots[f"out:{bit}"] = self.net(bit)
        for name, (kind, connections) in self.registers.items():
            if not library.known(kind):
                continue
            for pin, net in connections.items():
                if pin in library.outputs.get(kind, []):
                    self.leaves[f"reg:{name}/{pin}"] = net
                else:
                    self.roots[f"reg:{name}/{pin}"] = net
        for name, (module, connections) in self.units.items():
            for pin, net in connections.items():
                key = f"unit:{name}/{pin}"
                if module.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.leaves[key] = net
                else:
                    self.roots[key] = net

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # the higher level's name stands for the net
            if second.count("/") < first.count("/"):
                first, second = second, first
            self.parent[second] = first

    def net(self, name):
        return self.find(name)

    def _walk(self, modules, module, prefix, flatten):
        for kind, name, connections in module.cells:
            path = prefix + name
            pins = {pin: [prefix + bit for bit in bits] for pin, bits in connections.items()}
            if kind in modules:
                child = modules[kind]
                if path in flatten or "*" in flatten:
                    for pin, bits in pins.items():
                        for inner, outer in zip(child.bits(pin), bits):
                            self.join(outer, path + "/" + inner)
                    self._walk(modules, child, path + "/", flatten)
                else:
                    flat = {}
                    for pin, bits in pins.items():
                        for inner, outer in zip(child.bits(pin), bits):
                            flat[inner] = outer
                    self.units[path] = (child, flat)
                continue
            # bus pins of hardened blocks and macros by bit, least significant last
            single = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    single[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = bit
            if not self.library.known(kind) or kind in self.library.sequential:
                self.registers[path] = (kind, single)
            else:
                self.cells[path] = (kind, single)

    def finish(self):
        """net names resolved to their representatives, once every join is made"""
        for table in (self.cells, self.registers):
            for name, (kind, connections) in table.items():
                table[name] = (kind, {pin: self.find(net) for pin, net in connections.items()})
        # A black box's pin drives its net when nothing else does.
        driven = {self.find(net) for net in self.leaves.values()}
        for kind, connections in list(self.cells.values()) + list(self.registers.values()):
            if self.library.known(kind):
                driven.update(net for pin, net in connections.items() if pin in self.library.outputs[kind])
        self.box_outputs = {}
        for name, (kind, connections) in self.registers.items():
            if self.library.known(kind):
                continue
            self.box_outputs[name] = set()
            for pin, net in connections.items():
                if net in driven:
                    self.roots[f"reg:{name}/{pin}"] = net
                else:
                    self.leaves[f"reg:{name}/{pin}"] = net
                    self.box_outputs[name].add(pin)
                    driven.add(net)
        for name, (module, connections) in self.units.items():
            self.units[name] = (module, {pin: self.find(net) for pin, net in connections.items()})
        self.__init_maps()
        return self

    def __init_maps(self):
        library = self.library
        self.driver = {}
        self.loads = {}
        for name, (kind, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in library.outputs[kind]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (kind, connections) in self.registers.items():
            outputs = library.outputs[kind] if library.known(kind) else self.box_outputs[name]
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (module, connections) in self.units.items():
            for pin, net in connections.items():
                if module.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.leaves = {key: self.find(net) for key, net in self.leaves.items()}
        self.roots = {key: self.find(net) for key, net in self.roots.items()}

    def cone(self, net):
        """combinational cells behind a net, up to leaves"""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or driver[0] not in self.cells:
                continue
            cells.add(driver[0])
            kind, connections = self.cells[driver[0]]
            for pin, source in connections.items():
                if pin not in self.library.outputs[kind]:
                    stack.append(source)
        return cells

    def cone_cells(self, root_names):
        cells = set()
        for key in root_names:
            cells |= self.cone(self.roots[key])
        return cells

    def used_leaves(self, root_names):
        nets = {self.roots[key] for key in root_names}
        for name in self.cone_cells(root_names):
            kind, connections = self.cells[name]
            nets.update(net for pin, net in connections.items() if pin not in self.library.outputs[kind])
        return {key for key, net in self.leaves.items() if net in nets}

    def verilog(self, module_name, leaf_names, root_names, side):
        """the cut as a module whose ports are named by leaf and root keys"""
        def port(key):
            return "\\" + key + " "

        def wire(net):
            return f"\\{side}:" + net + " "

        leaf_net = {key: net for key, net in self.leaves.items()}
        lines = [f"module {module_name} ("]
        lines.append(",\n".join("  " + port(key) for key in list(leaf_names) + list(root_names)))
        lines.append(");")
        declared = set()
        for key in leaf_names:
            lines.append(f"  input {port(key)};")
        for key in root_names:
            lines.append(f"  output {port(key)};")
        cells = {name: self.cells[name] for name in self.cone_cells(root_names)}
        nets = set()
        for kind, connections in cells.values():
            nets.update(connections.values())
        nets.update(self.roots[key] for key in root_names if key in self.roots)
        for net in sorted(nets):
            lines.append(f"  wire {wire(net)};")
            declared.add(net)
        for key in leaf_names:
            if key in leaf_net and leaf_net[key] in declared:
                lines.append(f"  assign {wire(leaf_net[key])} = {port(key)};")
        for key in root_names:
            lines.append(f"  assign {port(key)} = {wire(self.roots[key])};")
        for index, (name, (kind, connections)) in enumerate(sorted(cells.items())):
            pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(connections.items()))
            lines.append(f"  {kind} {side}{index} ({pins});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def make_cut(modules, top, flatten, library):
    return Cut(modules, top, set(flatten), library).finish()


def prove(old_cut, new_cut, work, tag, lib_files, chosen=None):
    """root keys whose logic differs, and the keys of one side only"""
    roots = sorted(key for key in set(old_cut.roots) & set(new_cut.roots) if chosen is None or chosen(key))
    leaves = sorted(old_cut.used_leaves(roots) | new_cut.used_leaves(roots))
    with open(os.path.join(work, f"{tag}_old.v"), "w") as handle:
        handle.write(old_cut.verilog("gold", leaves, roots, "old"))
    with open(os.path.join(work, f"{tag}_new.v"), "w") as handle:
        handle.write(new_cut.verilog("gate", leaves, roots, "new"))
    script = [f"read_liberty -ignore_miss_func {path}" for path in lib_files]
    script += [f"read_verilog {work}/{tag}_old.v", f"read_verilog {work}/{tag}_new.v",
               "flatten", "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_simple", "equiv_status"]
    log = os.path.join(work, f"{tag}_equiv.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise SystemExit(f"compare: yosys failed on {tag}, see {log}\n{result.stdout[-2000:]}")
    text = open(log).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                        text)
    if not summary:
        raise SystemExit(f"compare: no equiv_status summary in {log}")
    total, proven, unproven = (int(value) for value in summary.groups())
    differing = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+?)_gold \\(\S+?)_gate", text):
        differing.add(match.group(1))
    if len(differing) != unproven:
        raise SystemExit(f"compare: {unproven} unproven cells in {log} but {len(differing)} names read")
    if total < len(roots):
        raise SystemExit(f"compare: {total} equivalence points for {len(roots)} roots in {log}")
    only_old = sorted(set(old_cut.roots) - set(new_cut.roots))
    only_new = sorted(set(new_cut.roots) - set(old_cut.roots))
    return differing, proven, only_old, only_new
