#!/usr/bin/env python3
# Netlist copy without name clashes

import re
import sys

KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
WIRE = re.compile(r"^(\s*wire\s+)(\S+)(\s*;.*)$")
CONNECTION = re.compile(r"\.(\w+)\((\s*)([^()\s]+)(\s*)\)")
ASSIGN = re.compile(r"^(\s*assign\s+)(\S+)(\s*=\s*)(\S+)(\s*;.*)$")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Find the nets that carry an instance's name
    instances = set()
    wires = set()
    for line in lines:
        found = WIRE.match(line)
        if found:
            wires.add(found.group(2))
            continue
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            instances.add(found.group(2))
    clashes = wires & instances
    if any(name.startswith("\\") for name in clashes):
        sys.exit("rename_clashing_nets: an escaped net name clashes, which this script does not rename")
    renamed = {}
    for name in sorted(clashes):
        new_name = f"{name}_net"
        while new_name in wires or new_name in instances:
            new_name += "_net"
        renamed[name] = new_name
    print(f"rename_clashing_nets: {len(instances)} instances, {len(wires)} wires, {len(renamed)} nets renamed", flush=True)

    # Rename those nets in declarations, pin connections and assignments
    def connection(match):
        net = renamed.get(match.group(3), match.group(3))
        return f".{match.group(1)}({match.group(2)}{net}{match.group(4)})"

    uses = 0
    for index, line in enumerate(lines):
        found = WIRE.match(line)
        if found:
            if found.group(2) in renamed:
                lines[index] = found.group(1) + renamed[found.group(2)] + found.group(3)
            continue
        found = ASSIGN.match(line)
        if found:
            left = renamed.get(found.group(2), found.group(2))
            right = renamed.get(found.group(4), found.group(4))
            lines[index] = found.group(1) + left + found.group(3) + right + found.group(5)
            continue
        new_line = CONNECTION.sub(connection, line)
        if new_line != line:
            uses += sum(1 for match in CONNECTION.finditer(line) if match.group(3) in renamed)
            lines[index] = new_line

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"rename_clashing_nets: {uses} pin connections renamed, wrote {target}")


if __name__ == "__main__":
    main()
