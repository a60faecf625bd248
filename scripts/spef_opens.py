#!/usr/bin/env python3
# ==============================================================================
# spef_opens.py : load pins that extracted wiring leaves apart
# ==============================================================================

import argparse
import re
import sys


def names(text):
    header = text.split("*D_NET", 1)[0]
    block = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)", header + "*D_NET",
                      re.M | re.S)
    mapping = {}
    if block:
        for match in re.finditer(r"^\*(\d+)\s+(\S+)\s*$", block.group(1), re.M):
            mapping["*" + match.group(1)] = match.group(2)
    return mapping


def node_name(token, mapping):
    key, _, pin = token.partition(":")
    return mapping.get(key, key).replace("\\", "") + (":" + pin if pin else "")


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def open_nets(text):
    mapping = names(text)
    found = []
    nets = 0
    for block in text.split("*D_NET ")[1:]:
        block = block.split("*END", 1)[0]
        net = node_name(block.split()[0], mapping)
        sections = re.split(r"^\*(CONN|CAP|RES)\s*$", block, flags=re.M)
        parts = dict(zip(sections[1::2], sections[2::2]))
        if "CONN" not in parts:
            raise ValueError("net %s has no *CONN section" % net)
        conn = [fields for fields in (line.split() for line in parts["CONN"].splitlines())
                if len(fields) >= 3 and fields[0] in ("*I", "*P")]
        pins = [fields[1] for fields in conn]
        drivers = [fields[1] for fields in conn if fields[2] in ("O", "B")]
        nets += 1
        if len(pins) < 2:
            continue
        parent = {pin: pin for pin in pins}
        for line in parts.get("RES", "").splitlines():
            fields = line.split()
            if len(fields) < 4:
                continue
            for node in fields[1:3]:
                parent.setdefault(node, node)
            parent[find(parent, fields[1])] = find(parent, fields[2])
        if len({find(parent, pin) for pin in pins}) > 1:
            if len(drivers) != 1 or drivers[0].count(":") != 1:
                raise ValueError("net %s is open and has no one driving cell" % net)
            root = find(parent, drivers[0])
            for pin in pins:
                if find(parent, pin) != root:
                    inst, _, name = pin.partition(":")
                    found.append((net, mapping.get(inst, inst).replace("\\", ""), name))
    return nets, found


def main():
    parser = argparse.ArgumentParser(description="List the load pins that the extracted resistors leave apart "
                                                 "from their driver, as instance and pin.")
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        nets, found = open_nets(open(args.spef).read())
    except (OSError, ValueError) as error:
        sys.exit("spef_opens: %s" % error)
    if nets == 0:
        sys.exit("spef_opens: no net in %s" % args.spef)
    with open(args.out, "w") as out:
        for net, inst, pin in found:
            out.write("{%s} %s\n" % (inst, pin))
    apart = sorted({net for net, inst, pin in found})
    print("spef_opens: %d of %d nets leave %d pins apart%s" % (len(apart), nets, len(found),
          (": " + " ".join("%s/%s" % (inst, pin) for net, inst, pin in found[:5])) if found else ""))


if __name__ == "__main__":
    main()
