"""Compares the ECO's final DEF with the release's: cells added, removed, resized and moved, fill apart,
and nets whose wiring differs. Writes the figures and the release's cells that were removed or moved."""

import argparse
import re


def sections(path):
    text = open(path).read()
    components = {}
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for entry in body.split("\n    - ")[1:]:
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[0]] = (words[1], place.groups()[1:] if place else None)
    nets = {}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in body.split("\n    - ")[1:]:
        name = entry.split()[0]
        start = entry.find("+ ROUTED")
        nets[name] = (entry[:start] if start >= 0 else entry, entry[start:] if start >= 0 else "")
    return components, nets


def is_fill(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--removed", required=True)
    arguments = parser.parse_args()

    before_cells, before_nets = sections(arguments.before)
    after_cells, after_nets = sections(arguments.after)
    logic_before = {name: value for name, value in before_cells.items() if not is_fill(value[0])}
    logic_after = {name: value for name, value in after_cells.items() if not is_fill(value[0])}
    added = sorted(set(logic_after) - set(logic_before))
    removed = sorted(set(logic_before) - set(logic_after))
    kept = set(logic_before) & set(logic_after)
    resized = sorted(name for name in kept if logic_before[name][0] != logic_after[name][0])
    moved = sorted(name for name in kept if logic_before[name][1] != logic_after[name][1])
    fill_before = {name: value for name, value in before_cells.items() if is_fill(value[0])}
    fill_after = {name: value for name, value in after_cells.items() if is_fill(value[0])}
    fill_gone = sorted(name for name, value in fill_before.items() if fill_after.get(name) != value)
    fill_new = sorted(name for name, value in fill_after.items() if fill_before.get(name) != value)

    nets_added = set(after_nets) - set(before_nets)
    nets_removed = set(before_nets) - set(after_nets)
    both = set(before_nets) & set(after_nets)
    reconnected = [name for name in both if before_nets[name][0] != after_nets[name][0]]
    rerouted = [name for name in both if before_nets[name][1] != after_nets[name][1]]
    lines = [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"fill_removed_or_moved {len(fill_gone)}",
        f"fill_added_or_moved {len(fill_new)}",
        f"nets_added {len(nets_added)}",
        f"nets_removed {len(nets_removed)}",
        f"nets_with_other_pins {len(reconnected)}",
        f"nets_rerouted {len(rerouted) + len(nets_added)}",
        f"nets_kept_wiring {len(both) - len(rerouted)}",
    ]
    with open(arguments.figures, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name in resized:
            handle.write(f"resized {name} {logic_before[name][0]} {logic_after[name][0]}\n")
        for name in moved:
            handle.write(f"moved {name} {' '.join(logic_before[name][1])} {' '.join(logic_after[name][1])}\n")
    # Cells of the release that the change removed or moved, one a line, named as sign-off's frozen
    # check prints them: a dot between levels and plain brackets. Fill is not in its count.
    with open(arguments.removed, "w") as handle:
        for name in removed + moved:
            handle.write(name.replace("\\[", "[").replace("\\]", "]").replace("/", ".") + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
