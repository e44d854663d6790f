#!/usr/bin/env python3
"""Patch of the cone diff (format eco-cone-diff 1) as Tcl lists for eco_llr_clip.tcl."""

import argparse
import json
import re
import sys

FORMAT = "eco-cone-diff 1"


def database_name(name):
    """Instance names in the database keep their brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def tcl_word(text):
    text = str(text)
    if not text:
        return "{}"
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name that Tcl cannot brace: {text}")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join("{" + tcl_list(item) + "}" if isinstance(item, list) else tcl_word(item) for item in items)


def clock_source(clock):
    if clock is None:
        return ["", "", ""]
    if clock["kind"] == "port":
        return ["port", clock["port"], ""]
    return ["gate", database_name(clock["instance"]), clock["pin"]]


def read_patch(path):
    with open(path) as stream:
        patch = json.load(stream)
    problems = []
    if patch.get("format") != FORMAT:
        problems.append(f"format is {patch.get('format')!r}, not {FORMAT!r}")
    if patch.get("status") != "complete":
        problems.append(f"status is {patch.get('status')!r}: the cone diff left proofs open")

    leaves = []
    for name, leaf in sorted(patch.get("leaves", {}).items()):
        kind = leaf.get("kind")
        if kind in ("register", "macro", "gate"):
            leaves.append([name, kind, database_name(leaf["instance"]), leaf["pin"]])
        elif kind == "port":
            leaves.append([name, kind, leaf["port"], ""])
        elif kind == "constant" and leaf.get("value") in (0, 1):
            leaves.append([name, kind, str(leaf["value"]), ""])
        else:
            problems.append(f"leaf {name}: {leaf}")
    leaf_names = {leaf[0] for leaf in leaves}

    nets = list(patch.get("nets", []))
    known = leaf_names | set(nets)
    if len(set(nets)) != len(nets):
        problems.append("a new net is listed twice")

    cells = []
    for cell in patch.get("cells", []):
        pins = [word for pin, net in sorted(cell["pins"].items()) for word in (pin, net)]
        problems += [f"cell {cell['instance']}: net {net} is neither new nor a leaf"
                     for net in cell["pins"].values() if net not in known]
        cells.append([cell["instance"], cell["cell"], pins])
    if len({cell[0] for cell in cells}) != len(cells):
        problems.append("a new cell is listed twice")

    registers = []
    for register in patch.get("registers", []):
        if register["change"] not in ("new", "changed"):
            problems.append(f"register {register['name']}: change {register['change']!r}")
        if register["d_net"] not in known:
            problems.append(f"register {register['name']}: D net {register['d_net']} is neither new nor a leaf")
        if register["change"] == "new" and register.get("clock") is None:
            problems.append(f"new register {register['name']} has no clock")
        registers.append([database_name(register["instance"]), register["change"], register["cell"],
                          register["d_net"], *clock_source(register.get("clock"))])

    pins = []
    for pin in patch.get("pins", []):
        if pin["net"] not in known:
            problems.append(f"pin {pin}: net is neither new nor a leaf")
        if pin["kind"] == "port":
            pins.append(["port", pin["port"], "", pin["net"]])
        else:
            pins.append([pin["kind"], database_name(pin["instance"]), pin["pin"], pin["net"]])
    return {"cells": cells, "nets": nets, "leaves": leaves, "registers": registers, "pins": pins}, patch, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("tcl")
    args = parser.parse_args()
    lists, patch, problems = read_patch(args.patch)
    for problem in problems:
        print(f"eco_llr_clip_patch: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    with open(args.tcl, "w") as stream:
        stream.write(f"# Written by flow/scripts/eco_llr_clip_patch.py from {args.patch}\n")
        for key, items in lists.items():
            stream.write(f"set patch_{key} {{{tcl_list(items)}}}\n")
    summary = patch.get("summary", {})
    new = sum(register[1] == "new" for register in lists["registers"])
    print(f"eco_llr_clip_patch: {len(lists['cells'])} cells, {new} new and {len(lists['registers']) - new} changed "
          f"registers, {len(lists['pins'])} other pins, {len(lists['leaves'])} leaves; "
          f"the cone diff expects {summary.get('dead_cells', '?')} dead cells")


if __name__ == "__main__":
    main()
