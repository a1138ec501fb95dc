#!/usr/bin/env python3
"""Parasitics of the nets that cross a partition's edge, joined into one net.

Usage: spef_crossing.py TOP.spef PARTITION.spef CELL OUT.spef

Flat timing reads the top's SPEF and, under each instance's path, the
partition's. A net that crosses a partition's edge is then two D_NETs, the
top's wire up to the partition's pin and the partition's from its port,
and OpenSTA keeps only the one on its driver's side: a partition's output
saw its own few um of wire and none of the top's (in kdet_top 14,
u_part0/slot_release_slot[0] drove 0.1 fF instead of 20 fF). This script
writes, for each such net, one D_NET that holds both sides, the partition's
port and the top's pin of the instance joined into one node, named after
the top's net (OpenSTA keeps a net's parasitics under its highest net), so
that a read after the two SPEFs puts the whole wire on the driver.

Every instance of CELL in the top's SPEF (by its *D on the pins) takes the
partition's SPEF. Coupling capacitance to other nets is grounded at this
net's node, as OpenSTA reads it by default. Both files must share the
divider, delimiter and units. Anything that the script cannot place (a
partition net on two ports, a port with no net, a node of neither side)
stops it with an error and no output.
"""

import re
import sys

NODE_REF = re.compile(r"^\*(\d+)(:.*)?$")
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    sys.exit(f"spef_crossing.py: {message}")


class Spef:
    """The header, name map and selected D_NETs of one SPEF file."""

    def __init__(self, path, keep):
        self.header = {}
        self.names = {}
        self.nets = {}
        self.path = path
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            self._read(stream, keep)
        for key in HEADER_KEYS:
            if key not in self.header:
                fail(f"{path} has no {key}")

    def expand(self, token):
        match = NODE_REF.match(token)
        if not match:
            return token
        name = self.names.get(match.group(1))
        if name is None:
            fail(f"{self.path}: *{match.group(1)} is not in the name map")
        return name + (match.group(2) or "")

    def _read(self, stream, keep):
        section = None
        block = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            first = words[0]
            if block is not None:
                block.append(words)
                if first == "*END":
                    self._finish(block, keep)
                    block = None
                continue
            if first == "*D_NET":
                block = [words]
                section = None
                continue
            if first in HEADER_KEYS:
                self.header[first] = " ".join(words[1:])
            elif first == "*NAME_MAP":
                section = "map"
            elif first == "*PORTS":
                section = "ports"
            elif section == "map" and first.startswith("*"):
                self.names[first[1:]] = words[1]
        if block is not None:
            fail(f"{self.path} ends inside a D_NET")

    def _finish(self, block, keep):
        name = self.expand(block[0][1])
        conn, caps, res = [], [], []
        part = None
        for words in block[1:]:
            if words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words[0] == "*END":
                break
            elif part == "*CONN":
                conn.append([words[0], self.expand(words[1])] + words[2:])
            elif part == "*CAP":
                caps.append([self.expand(word) for word in words[1:]])
            elif part == "*RES":
                res.append([self.expand(word) for word in words[1:]])
            else:
                fail(f"{self.path}: line outside *CONN, *CAP or *RES in D_NET {name}: {' '.join(words)}")
        net = {"name": name, "conn": conn, "caps": caps, "res": res}
        if keep(net):
            self.nets[name] = net


def main():
    if len(sys.argv) != 5:
        fail("usage: spef_crossing.py TOP.spef PARTITION.spef CELL OUT.spef")
    top_path, part_path, cell, out_path = sys.argv[1:]

    def on_partition(net):
        return any(entry[0] == "*I" and "*D" in entry and entry[entry.index("*D") + 1] == cell
                   for entry in net["conn"])

    top = Spef(top_path, on_partition)
    part = Spef(part_path, lambda net: any(entry[0] == "*P" for entry in net["conn"]))
    for key in HEADER_KEYS:
        if top.header[key] != part.header[key]:
            fail(f"{key} is '{top.header[key]}' in {top_path} and '{part.header[key]}' in {part_path}")
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]
    if not top.nets:
        fail(f"no net of {top_path} reaches a pin of {cell}")

    # the partition's net on each port
    port_net = {}
    for net in part.nets.values():
        ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {net['name']} is on ports {', '.join(ports)}")
        port_net[ports[0]] = net

    written = []
    instances = set()
    unconnected = set()
    for top_net in top.nets.values():
        pins = []  # (instance, port, direction) of the partitions on this net
        for entry in top_net["conn"]:
            if entry[0] == "*I" and "*D" in entry and entry[entry.index("*D") + 1] == cell:
                instance, _, port = entry[1].rpartition(delimiter)
                if not instance:
                    fail(f"pin {entry[1]} of {top_net['name']} has no instance")
                pins.append((instance, port, entry[2]))
                instances.add(instance)
        sides = []
        for instance, port, direction in pins:
            # a port with no net inside has no load or driver there: the
            # top's side is the whole net
            if port in port_net:
                sides.append((instance, port, direction, port_net[port]))
            elif direction in ("O", "B"):
                fail(f"output {port} of {cell} ({instance}, top net {top_net['name']}) has no net inside")
            else:
                unconnected.add(port)
        if not sides:
            continue

        # OpenSTA keeps a hierarchical net's parasitics under its highest
        # net, the top's: a D_NET named after the partition's side of an
        # output was read and never used.
        name = top_net["name"]

        junction = {}
        for index, (instance, port, direction) in enumerate(pins):
            junction[(instance, port)] = f"{name}{delimiter}{900000000 + index}"

        top_pins = {entry[1] for entry in top_net["conn"]}
        top_prefix = top_net["name"] + delimiter

        def top_node(node):
            if node in top_pins:
                instance, _, port = node.rpartition(delimiter)
                if (instance, port) in junction:
                    return junction[(instance, port)]
                return node
            if node.startswith(top_prefix) and node[len(top_prefix):].isdigit():
                return f"{name}{delimiter}{node[len(top_prefix):]}"
            return None

        conn = [entry for entry in top_net["conn"]
                if not (entry[0] == "*I" and "*D" in entry and entry[entry.index("*D") + 1] == cell)]
        caps, res = [], []

        def add(entries, mapper, out, what):
            for words in entries:
                values = words[-1]
                nodes = words[:-1]
                mapped = [mapper(node) for node in nodes]
                if what == "*RES" or len(nodes) == 1:
                    if None in mapped:
                        fail(f"{what} of {name}: node {nodes[mapped.index(None)]} belongs to neither side")
                    out.append(mapped + [values])
                else:
                    # coupling: grounded at this net's node
                    own = [node for node in mapped if node is not None]
                    if not own:
                        fail(f"coupling of {name} between {nodes[0]} and {nodes[1]}, neither on the net")
                    out.append([own[0], values])

        add(top_net["caps"], top_node, caps, "*CAP")
        add(top_net["res"], top_node, res, "*RES")
        for index, (instance, port, direction, net) in enumerate(sides):
            prefix = net["name"] + delimiter
            pins_of = {entry[1] for entry in net["conn"] if entry[0] == "*I"}
            offset = 1000000 * (index + 1)

            def part_node(node, instance=instance, port=port, prefix=prefix, pins_of=pins_of, offset=offset):
                if node == port:
                    return junction[(instance, port)]
                if node in pins_of:
                    return instance + divider + node
                if node.startswith(prefix) and node[len(prefix):].isdigit():
                    return f"{name}{delimiter}{offset + int(node[len(prefix):])}"
                return None

            for entry in net["conn"]:
                if entry[0] == "*I":
                    conn.append(["*I", instance + divider + entry[1]] + entry[2:])
            add(net["caps"], part_node, caps, "*CAP")
            add(net["res"], part_node, res, "*RES")
        total = sum(float(entry[-1]) for entry in caps)
        written.append((name, total, conn, caps, res))

    with open(out_path, "w") as stream:
        stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "crossing"\n*DATE "-"\n'
                     '*VENDOR "spef_crossing.py"\n*PROGRAM "spef_crossing.py"\n*VERSION "1"\n'
                     '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            stream.write(f"{key} {top.header[key]}\n")
        for name, total, conn, caps, res in written:
            stream.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for entry in conn:
                stream.write(" ".join(entry) + "\n")
            stream.write("*CAP\n")
            for index, entry in enumerate(caps, 1):
                stream.write(f"{index} {' '.join(entry)}\n")
            stream.write("*RES\n")
            for index, entry in enumerate(res, 1):
                stream.write(f"{index} {' '.join(entry)}\n")
            stream.write("*END\n")
    print(f"spef_crossing.py: {len(written)} nets across the edges of {len(instances)} instances of {cell}"
          + (f"; inputs with no net inside: {' '.join(sorted(unconnected))}" if unconnected else ""))


if __name__ == "__main__":
    main()
