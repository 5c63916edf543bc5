"""Times each level, mode and corner in plain OpenSTA with the resolved SDC and compares with sign-off."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CODES = {"slow": "SS", "fast": "FF", "typical": "TT"}
MACROS = {"mje_bank": ["fakeram_256x64"], "sargasso_mje": ["fakeram_256x128", "fakeregfile_128x64"]}
BLOCKS = {"mje_bank": [], "sargasso_mje": ["mje_bank"]}
# 0.1 ps, in ns
LIMIT = 0.0001


def session(args, level, mode, corner):
    platform = os.path.join(args.flow_home, "platforms", "asap7")
    name = f"{level}.{mode}.{corner}"
    log = os.path.join(args.work, name + ".log")
    environment = dict(os.environ)
    environment.update({
        "LEVEL": level,
        "CORNER": corner,
        "FLOW_HOME": args.flow_home,
        "NETLIST": os.path.join(args.handoff_dir, level, level + ".v"),
        "SPEF": os.path.join(args.handoff_dir, level, f"{level}_{corner}.spef"),
        "SDC": os.path.join(args.sdc_dir, level, name + ".sdc"),
        "REPORT": os.path.join(args.work, name + ".rpt"),
        "MACRO_LIBS": " ".join(os.path.join(platform, "lib", "NLDM", macro + ".lib") for macro in MACROS[level]),
        "BLOCK_LIBS": " ".join(os.path.join(args.handoff_dir, block, f"{block}_{corner}.lib")
                               for block in BLOCKS[level]),
        "SEQ_DIR": args.seq_dir,
    })
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_sdc.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return level, mode, corner, status, environment["SDC"], log


# The session's result lines, and every reason to fail.
def parse(log, status):
    found = {"unannotated": [], "partly_annotated": [], "unloaded": [], "clocks": {}, "setup_check": {},
             "setup_check_items": {}}
    problems = []
    if status != 0:
        problems.append(f"session ended with status {status}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"^(Warning|Error)\b", line):
            problems.append(line.strip())
        if not line.startswith("HANDOFF_SDC_RESULT"):
            continue
        words = line.split()[1:]
        if words in (["sdc", "begin"], ["sdc", "end"], ["end"]):
            found[" ".join(words)] = True
        elif len(words) == 2 and words[0] in ("unannotated", "partly_annotated", "unloaded"):
            found[words[0]].append(words[1])
        elif len(words) == 4 and words[0] == "clock" and words[2] == "propagated":
            found["clocks"][words[1]] = words[3]
        elif len(words) in (2, 4) and words[0] in ("setup", "hold") and re.fullmatch(r"-?\d+\.\d+", words[1]):
            found[words[0]] = float(words[1])
            found[words[0] + "_path"] = " to ".join(words[2:])
        elif len(words) == 3 and words[0] == "setup_check" and words[1].isdigit():
            found["setup_check"][words[2]] = int(words[1])
        elif len(words) == 3 and words[0] == "setup_check_item":
            found["setup_check_items"].setdefault(words[1], []).append(words[2])
        elif words and words[0] in ("missing", "error"):
            problems.append(" ".join(words))
        else:
            problems.append(f"unparsed line: {line}")
    for key in ("sdc begin", "sdc end", "end", "setup", "hold"):
        if key not in found:
            problems.append(f"no '{key}' line")
    if not found["clocks"]:
        problems.append("no clock")
    for clock, propagated in found["clocks"].items():
        if propagated != "1":
            problems.append(f"clock {clock} is not propagated")
    for pin in found["unannotated"] + found["partly_annotated"]:
        problems.append(f"net of {pin} has no parasitics")
    return found, problems


# Ports without a delay are accepted where sign-off's constraints give them none either (the top's
# resets, which a set_max_delay bounds); every other check_setup finding fails.
def judge_setup_check(found, effective):
    problems, notes = [], []
    delayed = {}
    if os.path.isfile(effective):
        with open(effective) as handle:
            for line in handle:
                match = re.match(r"set_(input|output)_delay .*\[get_ports \{?([^}\]]+)\}?\]\s*$", line)
                if match:
                    delayed.setdefault(match.group(1), set()).add(match.group(2).replace("\\", ""))
    else:
        problems.append(f"missing {effective}")
    for finding, count in found["setup_check"].items():
        items = found["setup_check_items"].get(finding, [])
        match = re.fullmatch(r"(input|output)_ports_missing_set_(input|output)_delay", finding)
        if match and len(items) == count:
            late = sorted(set(items) & delayed.get(match.group(1), set()))
            if late:
                problems.append(f"{' '.join(late)} without the {match.group(1)} delay that sign-off gives")
            else:
                notes.append(f"{' '.join(items)} without {match.group(1)} delay, as in sign-off")
            continue
        problems.append(f"check_setup: {count} {finding.replace('_', ' ')}")
    return problems, notes


def signoff_figures(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def reference_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            for match in re.finditer(r"-clock\s+(?:\[get_clocks\s+\{?)?(\w+)\}?\]?\s+(?:\S+\s+)*?"
                                     r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]", line):
                pins.setdefault(match.group(1), set()).add(match.group(2).replace("\\", ""))
    return pins


def ps(value):
    return f"{value * 1000:+.3f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=["mje_bank", "sargasso_mje"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners timed and compared")
    parser.add_argument("--pin-corners", nargs="*", default=["slow", "fast", "typical"],
                        help="corners whose reference pins are compared with sign-off's")
    parser.add_argument("--sdc-dir", required=True, help="resolved SDCs, LEVEL/LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--handoff-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seq-dir", default="", help="folder of the SEQ libraries, the kit's if empty")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failed = False
    summary = []

    def say(line):
        print(line, flush=True)
        summary.append(line)

    for level in args.levels:
        for mode in args.modes:
            for corner in args.pin_corners:
                ours_path = os.path.join(args.sdc_dir, level, f"{level}.{mode}.{corner}.sdc")
                theirs_path = os.path.join(args.signoff_dir, level, "timing", mode, CODES[corner], "effective.sdc")
                missing = [path for path in (ours_path, theirs_path) if not os.path.isfile(path)]
                if missing:
                    say(f"HANDOFF_SDC_PIN {level} {mode} {corner} FAIL missing {' '.join(missing)}")
                    failed = True
                    continue
                ours, theirs = reference_pins(ours_path), reference_pins(theirs_path)
                for clock in sorted(set(ours) | set(theirs)):
                    mine = " ".join(sorted(ours.get(clock, {"none"})))
                    signoff = " ".join(sorted(theirs.get(clock, {"none"})))
                    verdict = "PASS" if mine == signoff and len(ours[clock]) == 1 else "FAIL"
                    failed |= verdict == "FAIL"
                    say(f"HANDOFF_SDC_PIN {level} {mode} {corner} {clock} {verdict} {mine} (sign-off {signoff})")

    cases = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: session(args, *case), cases))
    figures = {}
    for level, mode, corner, status, sdc, log in results:
        found, problems = parse(log, status)
        report = os.path.join(args.signoff_dir, level, "report.json")
        if level not in figures:
            figures[level] = signoff_figures(report) if os.path.isfile(report) else {}
        code = CODES[corner]
        words = []
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{code}_ns"
            signoff = figures[level].get(key)
            if signoff is None:
                problems.append(f"no {key} in {report}")
            ours = found.get(check)
            words.append(f"{check} {ps(ours) if ours is not None else 'none'}"
                         f" (sign-off {ps(signoff) if signoff is not None else 'none'})")
            if ours is not None and signoff is not None and abs(ours - signoff) > LIMIT:
                problems.append(f"{check} differs from sign-off by {(ours - signoff) * 1000:+.3f} ps,"
                                f" worst path {found[check + '_path'] or 'not named'}")
        effective = os.path.join(args.signoff_dir, level, "timing", mode, code, "effective.sdc")
        more, notes = judge_setup_check(found, effective)
        problems += more
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        say(f"HANDOFF_SDC {level} {mode} {corner} {verdict} {' '.join(words)}")
        for problem in problems:
            say(f"HANDOFF_SDC   {problem}")
        for pin in found["unloaded"]:
            say(f"HANDOFF_SDC   {pin} drives no load and has no parasitics")
        for note in notes:
            say(f"HANDOFF_SDC   {note}")
        print(f"HANDOFF_SDC   log {log}", flush=True)

    say(f"HANDOFF_SDC {'FAIL' if failed else 'PASS'}")
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
