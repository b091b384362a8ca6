#!/usr/bin/env python3
"""Scan chains of a flat netlist written by OpenROAD: trace, cut, and stubs for cells
without a model."""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = []
        self.ports = {}
        self.alias = {}
        self.parse()

    def parse(self):
        body = re.sub(r"//.*", "", self.text)
        body = re.sub(r"\bendmodule\b", ";", body)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = PORT.match(statement)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[match.group(1).strip()] = match.group(2).strip()
                continue
            if statement.split()[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise SystemExit(f"unread netlist statement: {statement[:120]}")
            master, name, pins = match.groups()
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.instances.append((master, name.strip(), connections))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def trace(netlist, indices):
    """Each chain as a list of flop names, with its count of inverters."""
    loads = defaultdict(list)
    flop_pins = {}
    for master, name, pins in netlist.instances:
        if is_scan_flop(master):
            flop_pins[name] = pins
        if is_scan_flop(master) and "SI" in pins:
            loads[netlist.resolve(pins["SI"])].append(("flop", master, name, pins))
        elif (is_buffer(master) or is_inverter(master)) and "A" in pins:
            loads[netlist.resolve(pins["A"])].append(("gate", master, name, pins))

    # nets that an output port carries, after assigns
    port_nets = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            port_nets.setdefault(netlist.resolve(port), []).append(port)

    chains = {}
    errors = []
    for index in indices:
        start = f"scan_in[{index}]"
        finish = f"scan_out[{index}]"
        if start not in netlist.ports or finish not in netlist.ports:
            errors.append(f"chain {index}: no port {start} or {finish}")
            continue
        flops = []
        inverters = 0
        net = netlist.resolve(start)
        visited = set()
        while True:
            # every scan input and port that this net reaches through buffers and inverters
            ends = []
            frontier = [(net, 0)]
            seen_nets = set()
            while frontier:
                current, inverted = frontier.pop()
                if current in seen_nets:
                    continue
                seen_nets.add(current)
                if finish in port_nets.get(current, []):
                    ends.append(("port", None, inverted))
                for kind, master, name, pins in loads.get(current, []):
                    if kind == "flop":
                        ends.append(("flop", name, inverted))
                    elif "Y" in pins:
                        frontier.append((netlist.resolve(pins["Y"]), inverted + is_inverter(master)))
            if len(ends) != 1:
                where = flops[-1] if flops else start
                found = ", ".join(end[1] or finish for end in ends) or "nothing"
                errors.append(f"chain {index}: after {len(flops)} flops ({where}) the scan path reaches {found}")
                break
            kind, name, inverted = ends[0]
            inverters += inverted
            if kind == "port":
                chains[index] = (flops, inverters)
                break
            if name in visited:
                errors.append(f"chain {index}: loops back to {name}")
                break
            visited.add(name)
            flops.append(name)
            net = netlist.resolve(flop_pins[name].get("QN", ""))
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain indices, e.g. 0-1 or 16-23")
    parser.add_argument("--table", help="write 'index length inverted' for each chain")
    parser.add_argument("--stubs", help="write empty modules for cells that have no pins connected")
    parser.add_argument("--models", nargs="*", default=[], help="model files whose modules are known")
    parser.add_argument("--masters", help="write the cell masters that the netlist uses")
    parser.add_argument("--cut", help="CHAIN:STAGE, tie that flop's scan input low in a copy")
    parser.add_argument("--cut-out", help="the cut copy of the netlist")
    args = parser.parse_args()

    first, _, last = args.chains.partition("-")
    indices = range(int(first), int(last or first) + 1)

    netlist = Netlist(args.netlist)
    chains, errors = trace(netlist, indices)
    for error in errors:
        print(f"scan-flush: {error}")
    if errors:
        return 1

    total = sum(len(flops) for flops, inverters in chains.values())
    scan_flops = sum(is_scan_flop(master) for master, name, pins in netlist.instances)
    for index in indices:
        flops, inverters = chains[index]
        print(f"scan-flush: chain {index} has {len(flops)} flops and {inverters} inverters, "
              f"from {flops[0]} to {flops[-1]}")
    if total != scan_flops:
        print(f"scan-flush: {scan_flops - total} of {scan_flops} scan flops are on no chain")
        return 1

    if args.table:
        with open(args.table, "w") as handle:
            for index in indices:
                flops, inverters = chains[index]
                handle.write(f"{index} {len(flops)} {(len(flops) + inverters) % 2}\n")

    if args.masters:
        with open(args.masters, "w") as handle:
            for master in sorted({master for master, name, pins in netlist.instances}):
                handle.write(master + "\n")

    if args.stubs:
        known = set()
        for path in args.models:
            with open(path) as handle:
                known.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        connected = defaultdict(bool)
        for master, name, pins in netlist.instances:
            connected[master] |= bool(pins)
        missing = sorted(master for master in connected if master not in known)
        modelless = [master for master in missing if connected[master]]
        if modelless:
            print(f"scan-flush: no model for {', '.join(modelless)}")
            return 1
        with open(args.stubs, "w") as handle:
            handle.write("// Generated by scripts/scan_flush/chains.py: cells without pins\n")
            for master in missing:
                handle.write(f"module {master};\nendmodule\n")

    # The cut ties one scan input low, so every later stage of that chain shifts zeros.
    if args.cut:
        chain, stage = (int(value) for value in args.cut.split(":"))
        flops, inverters = chains[chain]
        flop = flops[stage]
        master = next(master for master, name, pins in netlist.instances if name == flop)
        text = netlist.text
        found = re.search(re.escape(master) + r"\s+" + re.escape(flop) + r"\s*\(", text)
        if not found:
            print(f"scan-flush: could not find {flop} in the netlist")
            return 1
        start = found.start()
        end = text.index(";", start)
        statement = text[start:end]
        cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
        if cut == statement:
            print(f"scan-flush: could not cut the scan input of {flop}")
            return 1
        with open(args.cut_out, "w") as handle:
            handle.write(text[:start] + cut + text[end:])
        print(f"scan-flush: cut the scan input of {flop}, stage {stage} of chain {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
