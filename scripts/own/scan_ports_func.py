#!/usr/bin/env python3
"""Proof that the scan inputs carry no data in functional mode.

From every scan_in port of the top, through buffers, delay cells and
inverters and into the slices' own netlist, every load must be the scan
input (SI) of a scan flop, and every such flop's scan enable (SE) must come
from the top's scan_en port through buffers and inverters alone. Functional
mode holds scan_en at 0, so those flops take their functional input and no
path from a scan port is ever sampled; that is the reason for the
multicycle path on the scan ports in constraints/irt_top_func.sdc.

Prints one line, SCANPORTS PASS or SCANPORTS FAIL, and exits 1 on a fail.
"""
import argparse
import re
import sys

from scan_trace import PASS_CELLS, SCAN_FLOP, Netlist, bits, read_netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}
PORT = re.compile(r"^([^\[]+)")


class Level:
    """One module's netlist with a map from each net to its pins."""

    def __init__(self, modules, name):
        self.netlist = Netlist(modules, name)
        self.module = self.netlist.module
        self.modules = modules

    def is_output(self, instance, pin):
        block = self.modules.get(instance["cell"])
        if block is not None:
            return block.ports.get(PORT.match(pin).group(1)) == "output"
        return pin in OUTPUT_PINS

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.netlist.loads.get(self.netlist.find(net), [])
                if not self.is_output(instance, pin)]

    def driver(self, net):
        net = self.netlist.find(net)
        for instance, pin in self.netlist.loads.get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        for port, direction in self.module.ports.items():
            if direction == "input" and any(self.netlist.find(bit) == net for bit in bits(self.module, port)):
                return None, port
        return None, None


def pin_net(instance, pin):
    nets = instance["pins"].get(pin, [])
    return nets[0] if len(nets) == 1 else None


def enable_source(level, net):
    """The input port that drives a net through buffers and inverters, or the
    first other cell on the way."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        instance, pin = level.driver(net)
        if instance is None:
            return pin
        if not PASS_CELLS.match(instance["cell"]):
            return f"{instance['cell']} {instance['name']}"
        net = pin_net(instance, "A")
    return None


def check(levels, top, block_name):
    failures = []
    flops = 0
    ports = 0
    block_enables = {}

    def walk(level, net, where, seen):
        nonlocal flops
        for instance, pin in level.loads(net):
            key = (id(level), instance["name"], pin)
            if key in seen:
                continue
            seen.add(key)
            cell = instance["cell"]
            place = f"{where}{instance['name']}/{pin}"
            if cell == block_name:
                block = levels[block_name]
                nets = instance["pins"][pin]
                if len(nets) > 1:
                    # A bus pin joined bit by bit, most significant first
                    high, low = block.module.ranges[pin]
                    position = [level.netlist.find(bit) for bit in nets].index(level.netlist.find(net))
                    pin = f"{pin}[{high - position if high >= low else high + position}]"
                    place = f"{where}{instance['name']}/{pin}"
                if not pin.startswith("scan_in"):
                    failures.append(f"{place} is a slice input other than scan_in")
                    continue
                enable = pin_net(instance, "scan_en")
                source = enable_source(level, enable) if enable else None
                if source != "scan_en":
                    failures.append(f"{where}{instance['name']}/scan_en comes from {source}, not scan_en")
                block_enables[instance["name"]] = source
                walk(block, pin, f"{where}{instance['name']}/", seen)
            elif PASS_CELLS.match(cell) and pin == "A":
                output = pin_net(instance, "Y")
                if output:
                    walk(level, output, where, seen)
            elif SCAN_FLOP.match(cell) and pin == "SI":
                flops += 1
                enable = pin_net(instance, "SE")
                source = enable_source(level, enable) if enable else None
                if source != "scan_en":
                    failures.append(f"{place}: its SE comes from {source}, not scan_en")
            else:
                failures.append(f"{place} ({cell}) is not a scan input")

    top_level = levels[top]
    for port in bits(top_level.module, "scan_in"):
        ports += 1
        walk(top_level, port, "", set())
    return ports, flops, failures


def swap_first(args):
    """A wrong netlist for the proof's failing run."""
    modules = {}
    text = read_netlist(args.netlist, modules)
    level = Level(modules, args.top)
    net = args.swap_first
    for _ in range(1000):
        loads = level.loads(net)
        if len(loads) != 1:
            break
        instance, pin = loads[0]
        if SCAN_FLOP.match(instance["cell"]) and pin == "SI":
            start, end = instance["span"]
            body = text[start:end]
            body = re.sub(r"\.D\(", ".@@(", body)
            body = re.sub(r"\.SI\(", ".D(", body)
            body = body.replace(".@@(", ".SI(")
            with open(args.swapped, "w") as out:
                out.write(text[:start] + body + text[end:])
            print(f"swapped D and SI of {instance['name']}, the first scan flop on {args.swap_first}")
            return 0
        if not PASS_CELLS.match(instance["cell"]) or pin != "A":
            break
        net = pin_net(instance, "Y")
    print(f"no scan flop found on {args.swap_first} through buffers alone")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the top's gate netlist")
    parser.add_argument("--block-netlist", help="the slice's gate netlist")
    parser.add_argument("--top", default="irt_top")
    parser.add_argument("--block", default="irt_slice")
    parser.add_argument("--swap-first", metavar="PORT",
                        help="write a copy of the top's netlist in which the first scan flop that PORT reaches "
                             "takes it on D and its old data on SI, and stop")
    parser.add_argument("--swapped", help="where --swap-first writes its netlist")
    args = parser.parse_args()

    if args.swap_first:
        return swap_first(args)

    if not args.block_netlist:
        print("SCANPORTS FAIL no slice netlist given")
        return 1
    modules = {}
    for path in (args.netlist, args.block_netlist):
        read_netlist(path, modules)
    for name in (args.top, args.block):
        if name not in modules:
            print(f"SCANPORTS FAIL no module {name} in the netlists")
            return 1
    levels = {name: Level(modules, name) for name in (args.top, args.block)}
    if "scan_in" not in levels[args.top].module.ports:
        print(f"SCANPORTS FAIL {args.top} has no scan_in port")
        return 1
    ports, flops, failures = check(levels, args.top, args.block)
    if failures:
        print(f"SCANPORTS FAIL {len(failures)} loads of the scan ports that functional mode could sample, "
              f"first {failures[0]}")
        for failure in failures[:20]:
            print(f"  {failure}")
        return 1
    if flops == 0:
        print("SCANPORTS FAIL no scan input reached from the scan ports")
        return 1
    print(f"SCANPORTS PASS {ports} scan ports reach {flops} scan inputs and nothing else; "
          f"every one of those flops and slices takes its scan enable from scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
