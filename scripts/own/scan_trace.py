#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from scan_in to scan_out."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[()\[\]{}.,;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}

# Cells that a chain link may pass, and whether each inverts
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlist(path, modules):
    text = COMMENT.sub(" ", open(path).read())
    tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
    position = 0

    def net_at(index):
        word = tokens[index][0]
        if word.startswith("\\"):
            return word, index + 1
        if index + 3 < len(tokens) and tokens[index + 1][0] == "[" and tokens[index + 3][0] == "]":
            return f"{word}[{tokens[index + 2][0]}]", index + 4
        return word, index + 1

    module = None
    while position < len(tokens):
        word = tokens[position][0]
        if word == "module":
            module = Module(tokens[position + 1][0])
            modules[module.name] = module
            while tokens[position][0] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in DECLARATIONS:
            position += 1
            width = None
            if tokens[position][0] == "[":
                width = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
                position += 5
            while tokens[position][0] != ";":
                if tokens[position][0] != ",":
                    name = tokens[position][0]
                    if word != "wire":
                        module.ports[name] = word
                    if width:
                        module.ranges[name] = width
                position += 1
            position += 1
        elif word == "assign":
            left, position = net_at(position + 1)
            right, position = net_at(position + 1)
            module.assigns.append((left, right))
            position += 1
        else:
            # Instance: CELL NAME ( .PIN(net or {nets}), ... );
            start = tokens[position][1]
            cell = word
            name = tokens[position + 1][0]
            position += 3
            pins = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1][0]
                position += 3
                nets = []
                if tokens[position][0] == "{":
                    position += 1
                while tokens[position][0] not in (")", "}"):
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    net, position = net_at(position)
                    nets.append(net)
                if tokens[position][0] == "}":
                    position += 1
                position += 1
                pins[pin] = nets
            end = tokens[position + 1][1] + 1
            module.instances.append({"cell": cell, "name": name, "pins": pins, "span": (start, end)})
            position += 2
    return text


def bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]
    return [name]


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.module = modules[top]
        self.alias = {}
        for left, right in self.module.assigns:
            self.join(left, right)
        self.loads = {}
        for instance in self.module.instances:
            for pin, nets in instance["pins"].items():
                if len(nets) == 1 and nets[0] in self.module.ranges:
                    nets = bits(self.module, nets[0])
                    instance["pins"][pin] = nets
                for net in nets:
                    self.loads.setdefault(self.find(net), []).append((instance, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def scan_flops(self):
        return [instance for instance in self.module.instances if SCAN_FLOP.match(instance["cell"])]

    def targets(self, net):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs:
                if self.find(port) == net:
                    found.append(("port", port, inversions, net))
            for instance, pin in self.loads.get(net, []):
                cell = instance["cell"]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions, net))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("block", instance, inversions, net))
                elif PASS_CELLS.match(cell) and pin == "A":
                    step = 1 if INVERTING.match(cell) else 0
                    queue.append((instance["pins"]["Y"][0], inversions + step))
        return found

    def trace(self, chain, blocks):
        """Follow one chain; returns flops at this level, block chains passed, inversions, and a fault or None."""
        self.outputs = bits(self.module, "scan_out")
        net = bits(self.module, "scan_in")[::-1][chain]
        own = []
        passed = []
        inversions = 0
        while True:
            found = self.targets(net)
            if not found and not own and not passed:
                return own, passed, inversions, "missing, scan_in reaches no scan input"
            if not found:
                return own, passed, inversions, f"cut after {len(own)} flops"
            if len(found) > 1:
                return own, passed, inversions, f"forks after {len(own)} flops"
            kind, target, step, pin_net = found[0]
            inversions += step
            if kind == "port":
                end = int(target.split("[")[1].rstrip("]"))
                if end != chain:
                    return own, passed, inversions, f"ends at scan_out[{end}]"
                return own, passed, inversions, None
            if kind == "flop":
                if target in own:
                    return own, passed, inversions, "loops"
                own.append(target)
                inversions += 1
                net = target["pins"]["QN"][0]
                continue
            pins = [self.find(name) for name in target["pins"]["scan_in"][::-1]]
            if pins.count(pin_net) != 1:
                return own, passed, inversions, f"enters {target['name']} on {pins.count(pin_net)} scan inputs"
            index = pins.index(pin_net)
            length, inner_inversions, fault = blocks[target["cell"]][index]
            if fault:
                return own, passed, inversions, f"{target['name']} chain {index} {fault}"
            passed.append((target["name"], target["cell"], index, length))
            inversions += inner_inversions
            net = target["pins"]["scan_out"][::-1][index]


def split(total, chains):
    return [(chain + 1) * total // chains - chain * total // chains for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="hardened block whose own chains are traced first")
    parser.add_argument("--expect", required=True, help="expected length of each chain, for the testbench")
    parser.add_argument("--patch", choices=["cut", "invert"], help="write a copy with one link changed")
    parser.add_argument("--patched")
    args = parser.parse_args()

    modules = {}
    texts = {}
    for path in args.netlists:
        texts[path] = read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"scan_trace: no module {args.top}")

    # Block chains, with their expected lengths from the even split by x
    blocks = {}
    block_expected = {}
    if args.block:
        netlist = Netlist(modules, args.block)
        flops = netlist.scan_flops()
        count = len(bits(netlist.module, "scan_in"))
        block_expected[args.block] = split(len(flops), count)
        blocks[args.block] = []
        for chain in range(count):
            own, _, inversions, fault = netlist.trace(chain, {})
            blocks[args.block].append((len(own), inversions, fault))

    # Chain 4i+j of the top runs through chain j of block instance i, in the
    # order of the instance numbers, and the top's own chains follow.
    netlist = Netlist(modules, args.top)
    flops = netlist.scan_flops()
    count = len(bits(netlist.module, "scan_in"))
    instances = sorted((instance for instance in netlist.module.instances if instance["cell"] in blocks),
                       key=lambda instance: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", instance["name"])])
    failures = 0
    expected = []
    traced_own = set()
    results = []
    for chain in range(count):
        own, passed, inversions, fault = netlist.trace(chain, blocks)
        traced_own.update(instance["name"] for instance in own)
        length = len(own) + sum(length for _, _, _, length in passed)
        if not blocks:
            target = split(len(flops), count)[chain]
        elif instances and chain < len(instances) * len(blocks[args.block]):
            instance = instances[chain // len(blocks[args.block])]
            index = chain % len(blocks[args.block])
            target = block_expected[args.block][index]
            route = [(instance["name"], index)]
            if not fault and [(name, index) for name, _, index, _ in passed] != route:
                fault = f"does not run through {instance['name']} chain {index} alone"
        else:
            target = length if not fault and length else 0
        expected.append(target)
        results.append((chain, own, passed, length, inversions, fault, target))

    for chain, own, passed, length, inversions, fault, target in results:
        problems = []
        if fault:
            problems.append(fault)
        elif target == 0:
            problems.append("missing")
        else:
            if length != target:
                problems.append(f"{length} flops against {target}")
            if inversions % 2 != target % 2:
                problems.append(f"{inversions} inversions, parity differs from {target} flops")
        via = ", ".join(f"{name} chain {index}" for name, _, index, _ in passed)
        line = f"chain {chain}: {length} flops ({len(own)} here{', through ' + via if via else ''}), {inversions} inversions, expected {target}"
        if problems:
            failures += 1
            print(f"{line}: FAIL {'; '.join(problems)}")
        else:
            print(f"{line}: ok")

    off_chain = len(flops) - len(traced_own)
    if off_chain:
        print(f"FAIL {off_chain} of {len(flops)} scan flops of {args.top} are on no chain")

    with open(args.expect, "w") as out:
        for target in expected:
            out.write(f"{target:08x}\n")

    if args.patch:
        patch(texts, netlist, results, args)

    passed = not failures and not off_chain
    print(f"TRACE {'PASS' if passed else 'FAIL'} {count - failures} of {count} chains right, "
          f"{len(flops) - off_chain} of {len(flops)} scan flops in {args.top} on a chain")
    sys.exit(0 if passed else 1)


def patch(texts, netlist, results, args):
    """Cut the SI link of the middle flop of the first full chain, or put an inverter in it."""
    for chain, own, passed, length, inversions, fault, target in results:
        if len(own) > 2 and not fault:
            break
    else:
        sys.exit("scan_trace: no chain to patch")
    flop = own[len(own) // 2]
    old = flop["pins"]["SI"][0]
    new = "own_patched_link"
    path = next(path for path in texts if netlist.module.name in re.findall(r"module\s+(\S+)", texts[path]))
    text = texts[path]
    start, end = flop["span"]
    statement = text[start:end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        sys.exit("scan_trace: SI pin of the patched flop not found")
    if args.patch == "cut":
        statement = pattern.sub(".SI(1'b0)", statement)
    else:
        statement = pattern.sub(f".SI({new})", statement)
        statement = f"wire {new};\n INVx1_ASAP7_75t_R own_patched_inverter (.A({old} ), .Y({new}));\n " + statement
    text = text[:start] + statement + text[end:]
    with open(args.patched, "w") as out:
        out.write(text)
    print(f"patched: {args.patch} at SI of {flop['name']}, flop {len(own) // 2} of chain {chain}, in {args.patched}")


if __name__ == "__main__":
    main()
