#!/usr/bin/env python3
"""Hold buffers by class"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s*)?(\S+);", body, re.M):
        ports.add(match.group(2))
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, value in PIN.findall(pins):
            nets = [net.strip() for net in value.strip().strip("{}").split(",") if net.strip()]
            if not nets:
                continue
            connections[pin] = nets[0]
            if pin in OUTPUTS or pin.startswith("rd_out"):
                continue
            for net in nets:
                loads[net].append((name, pin))
        instances[name] = (master, connections)
    return instances, loads, ports


def output_net(instance):
    master, connections = instance
    for pin in ("Y",):
        if pin in connections:
            return connections[pin]
    return None


def classify(name, instances, loads, ports, seen):
    """the class of the first cell past a chain of hold buffers and plain buffers"""
    net = output_net(instances[name])
    if net is None:
        return "unconnected"
    if net in ports or net.split("[")[0] in ports:
        return "output ports"
    for load, pin in loads.get(net, []):
        master = instances[load][0]
        if (load.startswith("hold") or master.startswith("BUF")) and load not in seen:
            seen.add(load)
            return classify(load, instances, loads, ports, seen)
        if master.startswith("SDFH") and pin == "SI" or master.startswith("DLL"):
            return "scan inputs"
        if master.startswith(("SDFH", "DFF")) and pin == "D":
            return "registers' D pins"
        if master.startswith("fakeram"):
            return "SRAM pins"
        if master.startswith("vpf_slice"):
            return "slice pins"
        return "through logic into registers"
    return "no load"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    instances, loads, ports = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"hold_buffers: no instance read from {args.netlist}")
    counts = collections.Counter()
    area_cells = collections.Counter()
    for name, (master, _) in instances.items():
        if not name.startswith("hold"):
            continue
        counts[classify(name, instances, loads, ports, {name})] += 1
        area_cells[master] += 1
    total = sum(counts.values())
    print(f"hold_buffers: {args.netlist}: {len(instances)} instances, {total} hold buffers")
    for kind, count in counts.most_common():
        print(f"  {kind:32s} {count}")
    for master, count in sorted(area_cells.items()):
        print(f"  cell {master:28s} {count}")


if __name__ == "__main__":
    main()
