import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")

# dff.v and empty.v replace UDP models for Verilator only
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)

# Register outputs get one time step of delay. With zero delay, a register behind a clock buffer or a gate
# samples data that a register on the ungated clock changed in the same step, and a shift skips a bit.
REGISTER_OUTPUT = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
REGISTER_DELAY = "#0.01"

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def prepare(work_dir):
    # the kit ships RVT models only, so each cell is copied under the other flavours' names
    work_dir = Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    target = work_dir / "asap7_cells.v"
    sources = [model_dir() / name for name in MODEL_FILES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise FileNotFoundError("cell models not found: " + ", ".join(missing))
    inputs = sources + [Path(__file__)]
    if target.is_file() and all(target.stat().st_mtime >= path.stat().st_mtime for path in inputs):
        return target

    primitives = {}
    modules = []
    for path in sources:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                modules.append(REGISTER_OUTPUT.sub(r"buf " + REGISTER_DELAY + r" (\1, \2);", match.group(0)))

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(text + "\n" for text in primitives.values())
    for flavour in FLAVOURS:
        for text in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text) + "\n")
    partial = target.with_suffix(".tmp")
    partial.write_text("\n".join(lines))
    partial.replace(target)
    return target


# Synthesis writes the RTL parameters onto a hardened block's instance, which its netlist no longer has.
PARAMETER_OVERRIDE = re.compile(r"#\(\s*(?:\.\w+\([^()]*\)\s*,?\s*)+\)\s*(?=\w+\s*\()")


def plain_netlist(path, work_dir):
    text = path.read_text()
    stripped = PARAMETER_OVERRIDE.sub("", text)
    if stripped == text:
        return path
    copy = Path(work_dir) / ("netlist_" + path.name)
    copy.write_text(stripped)
    return copy
