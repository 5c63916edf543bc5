import gzip
import os
import re
from pathlib import Path

# the flavours share one set of functions, so the RVT libraries stand for all three
LIBRARIES = (
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
KEPT_GROUPS = ("cell", "pin", "ff", "latch", "statetable")


class LibertyError(Exception):
    pass


def library_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/lib/NLDM"


def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind = group.group(1)
                    names = [name.strip().strip('"') for name in group.group(2).split(",")]
                    target = None
                    if kind == "cell":
                        cell = {"name": names[0], "pins": {}, "ff": None, "latch": None, "statetable": False}
                        cells[names[0]] = cell
                        target = cell
                    elif cell is not None and stack and stack[-1][0] == "cell":
                        if kind == "pin":
                            target = cell["pins"].setdefault(names[0], {"name": names[0]})
                        elif kind in ("ff", "latch"):
                            target = {"variables": names}
                            cell[kind] = target
                        elif kind == "statetable":
                            cell["statetable"] = True
                    stack.append((kind, target))
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and stack[-1][1] is not None:
                        stack[-1][1][attribute.group(1)] = attribute.group(2).strip('"')
                for _ in range(line.count("{") - (1 if group else 0)):
                    stack.append(("", None))
                for _ in range(line.count("}")):
                    if stack:
                        kind, _target = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


# Liberty expressions: ! (also postfix '), * or & or juxtaposition, + or |, ^, constants 0 and 1
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"cannot read expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"cannot read expression {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# an asynchronous control such as "!SETN" becomes an edge and a condition
def async_control(text):
    tree = parse_expression(text)
    if tree[0] == "var":
        return f"posedge {tree[1]}", tree[1]
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}", f"~{tree[1][1]}"
    raise LibertyError(f"asynchronous control {text!r} is not a single pin")


def level(text):
    return {"L": "1'b0", "H": "1'b1"}.get(text)


class Cell:
    def __init__(self, data):
        self.name = data["name"]
        self.data = data
        self.inputs = [name for name, pin in data["pins"].items() if pin.get("direction") == "input"]
        self.outputs = [name for name, pin in data["pins"].items() if pin.get("direction") == "output"]
        self.functions = {}
        for name in self.outputs:
            text = data["pins"][name].get("function") or data["pins"][name].get("state_function")
            if text is None:
                raise LibertyError(f"{self.name}: output {name} has no function")
            self.functions[name] = parse_expression(text)
        self.sequential = bool(data["ff"] or data["latch"] or data["statetable"])
        self.repeater = self.find_repeater()
        self.scan_flop = self.find_scan_flop()
        self.clock_gate = self.find_clock_gate()

    # a single-input cell that passes or inverts its input, as (input, inverting)
    def find_repeater(self):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        tree = self.functions[self.outputs[0]]
        if variables(tree) != {pin}:
            return None
        low, high = evaluate(tree, {pin: 0}), evaluate(tree, {pin: 1})
        if (low, high) == (0, 1):
            return pin, False
        if (low, high) == (1, 0):
            return pin, True
        return None

    # a flop whose next state in shift mode comes from SI, as (output, inverting)
    def find_scan_flop(self):
        ff = self.data["ff"]
        if not ff or "SI" not in self.inputs or "SE" not in self.inputs or len(self.outputs) != 1:
            return None
        state, complement = ff["variables"]
        next_state = parse_expression(ff["next_state"])
        output = self.outputs[0]
        results = []
        for shift_in in (0, 1):
            for data_value in (0, 1):
                values = {name: 0 for name in self.inputs}
                values.update(SE=1, SI=shift_in)
                if "D" in values:
                    values["D"] = data_value
                value = evaluate(next_state, values)
                values[state] = value
                values[complement] = 1 - value
                results.append(evaluate(self.functions[output], values))
        if results[0] != results[1] or results[2] != results[3] or results[0] == results[2]:
            return None
        return output, results[0] == 1

    # clock gate, as (clock input, gated output)
    def find_clock_gate(self):
        if not self.data.get("clock_gating_integrated_cell"):
            return None
        clock = [name for name, pin in self.data["pins"].items() if pin.get("clock_gate_clock_pin") == "true"]
        gated = [name for name, pin in self.data["pins"].items() if pin.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1:
            return None
        return clock[0], gated[0]

    def model(self, name):
        data = self.data
        pins = self.inputs + self.outputs
        lines = [f"module {name} ({', '.join(pins)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if data["ff"]:
            lines += self.ff_model()
        elif data["latch"]:
            lines += self.latch_model()
        elif data["statetable"]:
            lines += self.gate_model()
        for pin in self.outputs:
            lines.append(f"  assign {pin} = {verilog(self.functions[pin])};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def ff_model(self):
        ff = self.data["ff"]
        state, complement = ff["variables"]
        clock = parse_expression(ff["clocked_on"])
        if clock[0] == "var":
            edges = [f"posedge {clock[1]}"]
        elif clock[0] == "not" and clock[1][0] == "var":
            edges = [f"negedge {clock[1][1]}"]
        else:
            raise LibertyError(f"{self.name}: clock {ff['clocked_on']!r} is not a single pin")
        next_state = verilog(parse_expression(ff["next_state"]))
        lines = [f"  reg {state};", f"  wire {complement};"]
        branches = []
        clear = preset = None
        if "clear" in ff:
            edge, clear = async_control(ff["clear"])
            edges.append(edge)
        if "preset" in ff:
            edge, preset = async_control(ff["preset"])
            edges.append(edge)
        if clear and preset:
            both = level(ff.get("clear_preset_var1", ""))
            if both is None:
                raise LibertyError(f"{self.name}: clear and preset together are not defined")
            branches.append((f"{clear} & {preset}", both))
        if clear:
            branches.append((clear, "1'b0"))
        if preset:
            branches.append((preset, "1'b1"))
        lines.append(f"  always @({' or '.join(edges)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")
        complement_value = f"~{state}"
        if clear and preset:
            both = level(ff.get("clear_preset_var2", ""))
            if both is None:
                raise LibertyError(f"{self.name}: clear and preset together are not defined")
            complement_value = f"({clear} & {preset}) ? {both} : ~{state}"
        lines.append(f"  assign {complement} = {complement_value};")
        return lines

    def latch_model(self):
        latch = self.data["latch"]
        state, complement = latch["variables"]
        enable = verilog(parse_expression(latch["enable"]))
        data_in = verilog(parse_expression(latch["data_in"]))
        return [f"  reg {state};", f"  wire {complement} = ~{state};",
                f"  always @* if ({enable}) {state} = {data_in};"]

    # Only the gate that latches its enables while the clock is low is known here, so any other
    # state table stops the model.
    def gate_model(self):
        data = self.data
        if data.get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise LibertyError(f"{self.name}: state table without a known clock gating style")
        clock = self.clock_gate
        enables = [name for name, pin in data["pins"].items()
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        internal = [name for name, pin in data["pins"].items() if pin.get("direction") == "internal"]
        if clock is None or not enables or len(internal) != 1:
            raise LibertyError(f"{self.name}: clock gate pins not recognised")
        return [f"  reg {internal[0]};",
                f"  always @* if (~{clock[0]}) {internal[0]} = {' | '.join(enables)};"]


class Library:
    def __init__(self):
        paths = [library_dir() / name for name in LIBRARIES]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            raise FileNotFoundError("Liberty files not found: " + ", ".join(missing))
        self.paths = paths
        self.raw = read_cells(paths)
        self.cells = {}

    def base_name(self, master):
        match = FLAVOUR.match(master)
        if not match:
            return None
        return match.group(1) + "R"

    def cell(self, master):
        if master not in self.cells:
            base = self.base_name(master)
            if base is None or base not in self.raw:
                self.cells[master] = None
            else:
                self.cells[master] = Cell(self.raw[base])
        return self.cells[master]

    def write_models(self, masters, target):
        text = ["// generated from the kit's Liberty files"]
        for master in sorted(masters):
            cell = self.cell(master)
            if cell is None:
                raise LibertyError(f"no Liberty cell for {master}")
            text.append(cell.model(master))
        target.write_text("\n".join(text))
