#!/usr/bin/env python3
"""Writes the [frozen] except list of the LLR clip sign-off from the ECO's change report."""

import argparse
import re
import sys

BEGIN = "# except list, written by flow/scripts/llr_clip_except.py from eco_llr_clip_changes.rpt"
END = "# end of the except list"

SECTIONS = {
    "Cells removed (name, master)": "removed",
    "Registers on a new clock leaf": "registers",
}


def read_report(path):
    found = {kind: [] for kind in SECTIONS.values()}
    seen = set()
    kind = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.strip():
                kind = None
                continue
            if not line.startswith("  "):
                kind = next((value for key, value in SECTIONS.items() if line.startswith(key)), None)
                if kind:
                    seen.add(kind)
                continue
            if kind:
                found[kind].append(line.split()[0])
    missing = [key for key, value in SECTIONS.items() if value not in seen]
    if missing:
        raise SystemExit(f"llr_clip_except: no section {missing} in {path}")
    return found


def register_pattern(name):
    """A new register by its RTL name, since brackets are character classes in a pattern."""
    return re.split(r"[\\\[$]", name, maxsplit=1)[0] + "*"


def except_block(found):
    lines = [BEGIN, "except = ["]
    registers = sorted(set(register_pattern(name) for name in found["registers"]))
    lines.append(f"  # {len(found['registers'])} new registers, each a scan flop on an existing leaf of its clock (clock_tree)")
    lines.extend(f'  "{name}",' for name in registers)
    removed = sorted(set(found["removed"]))
    if any(set(name) & set("[]*?\\") for name in removed):
        raise SystemExit("llr_clip_except: a removed cell's name holds a pattern character")
    lines.append(f"  # {len(removed)} gates of the old D cones that drive nothing once the changed registers take their new cones (placement)")
    lines.extend(f'  "{name}",' for name in removed)
    lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="eco_llr_clip_changes.rpt of the ECO run")
    parser.add_argument("toml", help="sign-off configuration whose except list is replaced")
    parser.add_argument("--check", action="store_true",
                        help="change nothing, and fail when the configuration's list differs from the report's")
    arguments = parser.parse_args()

    block = except_block(read_report(arguments.report))
    with open(arguments.toml) as stream:
        text = stream.read().split("\n")
    if BEGIN in text and END in text:
        start, end = text.index(BEGIN), text.index(END)
        text[start:end + 1] = block
    else:
        places = [index for index, line in enumerate(text) if re.fullmatch(r"except\s*=\s*\[\]", line)]
        if len(places) != 1:
            raise SystemExit(f"llr_clip_except: {arguments.toml} has no markers and no single 'except = []' line")
        text[places[0]:places[0] + 1] = block
    if arguments.check:
        with open(arguments.toml) as stream:
            if stream.read().split("\n") != text:
                raise SystemExit(f"llr_clip_except: the except list of {arguments.toml} differs from {arguments.report}")
        print(f"llr_clip_except: {arguments.toml} lists the changes of {arguments.report}")
        return 0
    with open(arguments.toml, "w") as stream:
        stream.write("\n".join(text))
    names = sum(1 for line in block if line.startswith('  "'))
    print(f"llr_clip_except: {names} names written to {arguments.toml}")


if __name__ == "__main__":
    sys.exit(main())
