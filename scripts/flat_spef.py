#!/usr/bin/env python3
"""One flat SPEF of irt_top and its slices, for flat timing.

The top's parasitics end at each slice pin and the slice's begin at its port,
so a net that crosses the boundary is two pieces that OpenSTA does not join:
read as they are (the slice's file once for each instance, then the top's),
2,812 drivers were left without parasitics and 1,878 with only a part of
them on R34, and a later file does not mend a net that an earlier one began.
This script writes every net once: the top's nets, each slice instance's
nets under its path, and each net across a boundary as one network, the
top's piece and the piece of every slice port on it joined at the pin.

    flat_spef.py TOP_SPEF SLICE_SPEF OUT_SPEF

Each slice instance is a top instance named u_slice<N> of the slice's SPEF.
Names stay in the files' own escaped form; slice names take the instance
path. Coupling capacitance is written to ground at the net's own node, as
OpenSTA takes it when it does not keep coupling. A top net on a slice pin
whose port has no net in the slice's SPEF (a port with nothing on it inside)
is counted and left to flat timing's annotation check.
"""

import re
import sys

SLICE_NAME = re.compile(r"^u_slice\d+$")
# The design linked flat names each slice's cells and nets
# u_slice<N>/<name>, the divider after the instance plain and any inside the
# slice's own name escaped (u_slice4/u_input\/_4871_). The slice's file escapes
# the dividers in its net names but not in its cell names, so those are
# escaped here.
DIVIDER = re.compile(r"(?<!\\)/")


def under(instance, name):
    """The slice's name NAME as the flat design names it under INSTANCE."""
    return instance + "/" + DIVIDER.sub(r"\\/", name)


def read_spef(path):
    """Header lines, name map and nets (name token, lines) of one SPEF."""
    with open(path) as handle:
        text = handle.read()
    head, _, body = text.partition("\n*D_NET ")
    if not body:
        sys.exit(f"flat_spef: no nets in {path}")
    names = {}
    header = []
    in_map = False
    for line in head.split("\n"):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and line[1].isdigit():
                key, value = line.split(" ", 1)
                names[key] = value.strip()
                continue
            if line.strip() == "":
                continue
            in_map = False
        header.append(line)
    nets = []
    for block in ("*D_NET " + body).split("\n*D_NET ")[0:]:
        block = block if block.startswith("*D_NET ") else "*D_NET " + block
        lines = block.rstrip("\n").split("\n")
        fields = lines[0].split()
        nets.append((fields[1], lines))
    return header, names, nets


def resolver(names):
    """Turns a token of a file into its name: *12:Y into inst:Y."""
    def resolve(token):
        if not token.startswith("*"):
            return token
        key, sep, rest = token.partition(":")
        if key not in names:
            sys.exit(f"flat_spef: {key} is not in the name map")
        return names[key] + sep + rest
    return resolve


def sections(lines):
    """CONN, CAP and RES lines of one net."""
    part = None
    out = {"*CONN": [], "*CAP": [], "*RES": []}
    for line in lines[1:]:
        key = line.strip()
        if key in out:
            part = key
            continue
        if key == "*END" or key == "":
            part = None if key == "*END" else part
            continue
        if part:
            out[part].append(line.split())
    return out


def node_index(node, net):
    """The integer of an internal node net:N, or None."""
    if node.startswith(net + ":"):
        suffix = node[len(net) + 1:]
        if suffix.isdigit():
            return int(suffix)
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_path, slice_path, out_path = sys.argv[1:]
    top_header, top_names, top_nets = read_spef(top_path)
    _, slice_names, slice_nets = read_spef(slice_path)
    top_name = resolver(top_names)
    slice_name = resolver(slice_names)

    slices = {key: value for key, value in top_names.items() if SLICE_NAME.match(value)}
    if not slices:
        sys.exit("flat_spef: no u_slice<N> instance in the top's name map")

    # The slice's nets, resolved once, and its port nets by port
    inner_nets = []
    ports = {}
    for token, lines in slice_nets:
        parts = sections(lines)
        name = slice_name(token)
        port_list = [slice_name(conn[1]) for conn in parts["*CONN"] if conn[0] == "*P"]
        inner_nets.append((name, parts, port_list))
        for port in port_list:
            ports.setdefault(port, []).append((name, parts))

    out = [line for line in top_header if not line.startswith("*DESIGN ")]
    out.insert(1, '*DESIGN "irt_top"')
    counts = {"top": 0, "boundary": 0, "pieces": 0, "slice": 0}
    bare = set()
    joined_ports = set()

    def emit(net, conn_out, cap_out, res_out):
        total = sum(value for _, value in cap_out)
        out.append("")
        out.append(f"*D_NET {net} {total:.6g}")
        out.append("*CONN")
        out.extend(conn_out)
        out.append("*CAP")
        out.extend(f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(cap_out, 1))
        out.append("*RES")
        out.extend(f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(res_out, 1))
        out.append("*END")

    def add_piece(net, parts, rename, own, conn_out, cap_out, res_out, skip_port):
        """Adds one file's piece of a net, its nodes renamed."""
        for conn in parts["*CONN"]:
            if conn[0] == "*P" and skip_port:
                continue
            pin = rename(conn[1])
            own.add(pin)
            conn_out.append(" ".join([conn[0], pin] + conn[2:]))
        for cap in parts["*CAP"]:
            nodes = [rename(node) for node in cap[1:-1]]
            mine = [node for node in nodes if node in own or node.startswith(net + ":")]
            if not mine:
                sys.exit(f"flat_spef: a capacitance of {net} names none of its nodes: {' '.join(cap)}")
            cap_out.append((mine[0], float(cap[-1])))
        for res in parts["*RES"]:
            res_out.append((rename(res[1]), rename(res[2]), res[3]))

    # Top nets, each across a boundary joined with its slice ports' pieces
    for token, lines in top_nets:
        parts = sections(lines)
        net = top_name(token)
        crossing = {top_name(conn[1]) for conn in parts["*CONN"]
                    if conn[0] == "*I" and conn[1].split(":")[0] in slices}
        junctions = {pin: f"{net}:{9000000 + number}" for number, pin in enumerate(sorted(crossing))}
        own = {net}
        conn_out, cap_out, res_out = [], [], []

        def top_node(node, junctions=junctions):
            name = top_name(node)
            return junctions.get(name, name)

        kept = dict(parts)
        kept["*CONN"] = [conn for conn in parts["*CONN"] if top_name(conn[1]) not in crossing]
        add_piece(net, kept, top_node, own, conn_out, cap_out, res_out, False)
        own.update(junctions.values())

        for number, (pin, junction) in enumerate(sorted(junctions.items())):
            instance, port = pin.split(":", 1)
            if port not in ports:
                # A port with no wire inside the slice (an unused header bit)
                # has no net in its SPEF; should it have loads, flat timing's
                # annotation check finds them unannotated
                bare.add(port)
                continue
            if len(ports[port]) != 1:
                sys.exit(f"flat_spef: port {port} is on {len(ports[port])} nets of the slice")
            inner, inner_parts = ports[port][0]
            offset = 1000000 * (number + 1)

            def slice_node(node, inner=inner, instance=instance, offset=offset,
                           junction=junction, port=port):
                name = slice_name(node)
                if name == port:
                    return junction
                index = node_index(name, inner)
                if index is not None:
                    return f"{net}:{offset + index}"
                return under(instance, name)

            add_piece(net, inner_parts, slice_node, own, conn_out, cap_out, res_out, True)
            joined_ports.add((instance, port))
            counts["pieces"] += 1
        emit(net, conn_out, cap_out, res_out)
        counts["boundary" if crossing else "top"] += 1

    # Each slice instance's own nets under its path; a port net that no top
    # net reaches keeps its port as a node of its own
    for instance in sorted(slices.values()):
        for inner, parts, port_list in inner_nets:
            if any((instance, port) in joined_ports for port in port_list):
                continue
            net = under(instance, inner)

            def slice_node(node, instance=instance, port_list=port_list, net=net, inner=inner):
                name = slice_name(node)
                if name in port_list:
                    return f"{net}:{8000000 + port_list.index(name)}"
                index = node_index(name, inner)
                if index is not None:
                    return f"{net}:{index}"
                return under(instance, name)

            own = {net}
            conn_out, cap_out, res_out = [], [], []
            add_piece(net, parts, slice_node, own, conn_out, cap_out, res_out, True)
            emit(net, conn_out, cap_out, res_out)
            counts["slice"] += 1

    if counts["boundary"] == 0:
        sys.exit("flat_spef: no top net reaches a slice pin")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"FLAT_SPEF {counts['top']} top nets, {counts['boundary']} across a boundary with "
          f"{counts['pieces']} slice port pieces joined, {counts['slice']} slice nets in "
          f"{len(slices)} instances; {len(bare)} slice ports without a net in its SPEF")


if __name__ == "__main__":
    main()
