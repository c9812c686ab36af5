#!/usr/bin/env python3
# Stitch block SPEFs into the top SPEF

import argparse
import re
import sys

UNITS = {
    "C_UNIT": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
}
MAP_REFERENCE = re.compile(r"^\*(\d+)(.*)$")
BARE_DIVIDER = re.compile(r"(?<!\\)/")


def fail(message):
    print(f"spef_stitch: FAIL, {message}")
    sys.exit(1)


def escape_divider(name):
    """Escape every divider in a name of a flat netlist, so the name stays one level below its prefix."""
    return BARE_DIVIDER.sub(r"\\/", name)


def split_node(token):
    """Split a node name at its last unescaped delimiter into name and suffix."""
    index = len(token) - 1
    while index > 0:
        if token[index] == ":" and token[index - 1] != "\\":
            return token[:index], token[index:]
        index -= 1
    return token, ""


class Spef:
    """Header, name map and ports of one SPEF, with a reader of its nets."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.nets_offset = None
        with open(path) as handle:
            section = "header"
            while True:
                offset = handle.tell()
                line = handle.readline()
                if not line:
                    break
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "*D_NET":
                    self.nets_offset = offset
                    break
                if fields[0] == "*NAME_MAP":
                    section = "names"
                    continue
                if fields[0] == "*PORTS":
                    section = "ports"
                    continue
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    key = fields[0].lstrip("*")
                    self.settings[key] = fields[1:]
                elif section == "names":
                    self.names[int(fields[0][1:])] = fields[1]
                elif section == "ports":
                    self.ports.append(fields)
        if self.nets_offset is None:
            fail(f"{path} has no D_NET")
        self.design = self.settings["DESIGN"][0].strip('"')

    def unit(self, key):
        value, name = self.settings[key]
        scale = UNITS[key].get(name.upper())
        if scale is None:
            fail(f"{self.path} has an unknown {key} {name}")
        return float(value) * scale

    def nets(self):
        """Yield each net as its D_NET fields and its CONN, CAP and RES lines split into fields."""
        with open(self.path) as handle:
            handle.seek(self.nets_offset)
            net = None
            section = None
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*D_NET":
                    net = {"name": fields[1], "total": fields[2], "CONN": [], "CAP": [], "RES": []}
                    section = None
                elif head == "*END":
                    yield net
                    net = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head[1:]
                elif head == "*INDUC" or head == "*R_NET":
                    fail(f"{self.path} has {head}, which this script does not read")
                elif net is not None and section is not None:
                    net[section].append(fields)


def internal_ids(net):
    """Return the largest internal node number of a net."""
    prefix = net["name"] + ":"
    largest = 0
    for section in ("CAP", "RES"):
        for fields in net[section]:
            for token in fields[1:-1]:
                if token.startswith(prefix) and token[len(prefix):].isdigit():
                    largest = max(largest, int(token[len(prefix):]))
    return largest


def format_value(text, scale):
    if scale == 1.0:
        return text
    return f"{float(text) * scale:.6g}"


def elements(rows, node, scale):
    """Return CAP or RES rows, numbers dropped, with each node renamed and each value scaled."""
    return [[node(token) for token in fields[1:-1]] + [format_value(fields[-1], scale)] for fields in rows]


def main():
    parser = argparse.ArgumentParser(description="Write one SPEF of a top and its hardened blocks.")
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--block", required=True, help="SPEF of the block, read under each of its instances")
    parser.add_argument("--output", required=True, help="stitched SPEF")
    arguments = parser.parse_args()

    # Read both headers
    top = Spef(arguments.top)
    block = Spef(arguments.block)
    print(f"spef_stitch: top {top.design}, {len(top.names)} names, {len(top.ports)} ports")
    print(f"spef_stitch: block {block.design}, {len(block.names)} names, {len(block.ports)} ports")

    # Compare the name syntax
    for key in ("DIVIDER", "DELIMITER", "BUS_DELIMITER", "DESIGN_FLOW"):
        if top.settings.get(key) != block.settings.get(key):
            fail(f"{key} differs: {top.settings.get(key)} at the top, {block.settings.get(key)} in the block")
    if top.settings["DIVIDER"] != ["/"] or top.settings["DELIMITER"] != [":"]:
        fail(f"this script reads the divider / and the delimiter : only, not {top.settings['DIVIDER']} "
             f"and {top.settings['DELIMITER']}")

    # Convert the block's units to the top's
    capacitance_scale = block.unit("C_UNIT") / top.unit("C_UNIT")
    resistance_scale = block.unit("R_UNIT") / top.unit("R_UNIT")
    print(f"spef_stitch: block capacitance times {capacitance_scale:g}, resistance times {resistance_scale:g}")

    # Find the block instances
    # Each top connection with the block's design as its driving cell is a pin of one block instance.
    block_ports = {fields[0] for fields in block.ports}
    junction_net = {}
    instances = {}
    top_ids = {}
    top_count = 0
    top_total = 0.0
    for net in top.nets():
        top_count += 1
        top_total += float(net["total"])
        top_ids[net["name"]] = internal_ids(net)
        for fields in net["CONN"]:
            if fields[0] != "*I" or "*D" not in fields:
                continue
            if fields[fields.index("*D") + 1] != block.design:
                continue
            instance_token, pin = split_node(fields[1])
            pin = pin[1:]
            if pin not in block_ports:
                fail(f"{fields[1]} in net {net['name']} is not a port of {block.design}")
            if (instance_token, pin) in junction_net:
                fail(f"{fields[1]} is in two top nets")
            junction_net[(instance_token, pin)] = net["name"]
            instances.setdefault(instance_token, 0)
    if not instances:
        fail(f"no instance of {block.design} is connected in {arguments.top}")
    instance_names = {}
    for token in instances:
        match = MAP_REFERENCE.match(token)
        instance_names[token] = top.names[int(match.group(1))] if match else token
    print(f"spef_stitch: {top_count} top nets, {len(instances)} instances of {block.design}: "
          f"{', '.join(sorted(instance_names.values()))}, {len(junction_net)} connected block pins")

    # Read the block's port nets
    port_nets = {}
    block_count = 0
    block_total = 0.0
    for net in block.nets():
        block_count += 1
        block_total += float(net["total"])
        ports = [fields[1] for fields in net["CONN"] if fields[0] == "*P"]
        if len(ports) > 1:
            fail(f"block net {net['name']} connects ports {', '.join(ports)}, so it would join two top nets")
        if ports:
            net["port"] = ports[0]
            net["largest"] = internal_ids(net)
            port_nets[ports[0]] = net
    print(f"spef_stitch: {block_count} block nets, {len(port_nets)} of them on a port")

    # Number the block names after the top's
    top_largest = max(top.names) if top.names else 0
    block_largest = max(block.names) if block.names else 0
    name_base = {}
    for number, token in enumerate(sorted(instances, key=lambda token: instance_names[token])):
        name_base[token] = top_largest + number * block_largest

    # Place each junction and each block port net's nodes in the top net
    # The top's node at the block pin and the block's port node become one internal node of the top net, and
    # the block's port net is numbered on after the top net's own nodes.
    next_id = {name: largest + 1 for name, largest in top_ids.items()}
    top_rename = {}
    block_rename = {token: {} for token in instances}
    joined = {}
    for (instance_token, pin), net_name in sorted(junction_net.items()):
        junction = f"{net_name}:{next_id[net_name]}"
        next_id[net_name] += 1
        top_rename[f"{instance_token}:{pin}"] = junction
        block_rename[instance_token][pin] = junction
        port_net = port_nets.get(pin)
        if port_net is None:
            continue
        offset = next_id[net_name]
        next_id[net_name] += port_net["largest"]
        rename = block_rename[instance_token]
        for number in range(1, port_net["largest"] + 1):
            rename[f"{port_net['name']}:{number}"] = f"{net_name}:{offset + number - 1}"
        joined.setdefault(net_name, []).append((instance_token, port_net))
    for token in instances:
        for port in port_nets:
            if port not in block_rename[token]:
                fail(f"port {port} of {instance_names[token]} has a net in the block but none at the top")

    def block_token(token, instance_token):
        """Give a block node or name its junction, or else its instance path."""
        renamed = block_rename[instance_token].get(token)
        if renamed is not None:
            return renamed
        match = MAP_REFERENCE.match(token)
        if match:
            return f"*{name_base[instance_token] + int(match.group(1))}{match.group(2)}"
        return f"{instance_names[instance_token]}/{escape_divider(token)}"

    # Write the header and name map
    output = open(arguments.output, "w")
    for line in top.header:
        output.write(line + "\n")
    output.write("\n*NAME_MAP\n")
    for number in sorted(top.names):
        output.write(f"*{number} {top.names[number]}\n")
    for token in sorted(instances, key=lambda token: instance_names[token]):
        for number in sorted(block.names):
            name = escape_divider(block.names[number])
            output.write(f"*{name_base[token] + number} {instance_names[token]}/{name}\n")
    output.write("\n*PORTS\n")
    for fields in top.ports:
        output.write(" ".join(fields) + "\n")
    output.write("\n")

    def write_net(name, total, connections, capacitors, resistors):
        output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for fields in connections:
            output.write(" ".join(fields) + "\n")
        output.write("*CAP\n")
        for number, fields in enumerate(capacitors, 1):
            output.write(f"{number} {' '.join(fields)}\n")
        output.write("*RES\n")
        for number, fields in enumerate(resistors, 1):
            output.write(f"{number} {' '.join(fields)}\n")
        output.write("*END\n\n")

    # Write the top nets with their block parts
    joined_count = 0
    folded = 0
    written = 0
    written_total = 0.0
    for net in top.nets():
        name = net["name"]
        total = float(net["total"])
        connections = []
        for fields in net["CONN"]:
            instance_token, pin = split_node(fields[1])
            if fields[0] == "*I" and instance_token in instances:
                continue
            connections.append(fields)
        capacitors = elements(net["CAP"], lambda token: top_rename.get(token, token), 1.0)
        resistors = elements(net["RES"], lambda token: top_rename.get(token, token), 1.0)
        for instance_token, port_net in joined.get(name, []):
            total += float(port_net["total"]) * capacitance_scale
            for fields in port_net["CONN"]:
                if fields[0] == "*P":
                    continue
                connections.append([fields[0], block_token(fields[1], instance_token)] + fields[2:])
            node = lambda token: block_token(token, instance_token)
            capacitors += elements(port_net["CAP"], node, capacitance_scale)
            resistors += elements(port_net["RES"], node, resistance_scale)
        if name in joined:
            joined_count += 1

            # Fold couplings inside the joined net
            # Two block port nets joined into one top net keep their mutual coupling, now inside one net.
            # Each of the two entries becomes a ground capacitor on its first node, so the net's total stays.
            local_pins = {fields[1] for fields in connections}
            for fields in capacitors:
                if len(fields) == 3 and all(token.startswith(name + ":") or token in local_pins
                                            for token in fields[:2]):
                    del fields[1]
                    folded += 1
        write_net(name, total, connections, capacitors, resistors)
        written += 1
        written_total += total

    # Write the other block nets under each instance
    for token in sorted(instances, key=lambda token: instance_names[token]):
        print(f"spef_stitch: writing the nets of {instance_names[token]}")
        for net in block.nets():
            if "*P" in (fields[0] for fields in net["CONN"]):
                continue
            total = float(net["total"]) * capacitance_scale
            connections = [[fields[0], block_token(fields[1], token)] + fields[2:] for fields in net["CONN"]]
            node = lambda name: block_token(name, token)
            capacitors = elements(net["CAP"], node, capacitance_scale)
            resistors = elements(net["RES"], node, resistance_scale)
            write_net(block_token(net["name"], token), total, connections, capacitors, resistors)
            written += 1
            written_total += total
    output.close()

    # Compare the counts and totals
    expected_count = top_count + len(instances) * (block_count - len(port_nets))
    expected_total = top_total + len(instances) * block_total * capacitance_scale
    print(f"spef_stitch: {joined_count} top nets joined with {sum(len(parts) for parts in joined.values())} "
          f"block port nets, {folded} couplings folded inside joined nets")
    print(f"spef_stitch: nets {top_count} top + {len(instances)} x {block_count} block = "
          f"{top_count + len(instances) * block_count}, written {written} (expected {expected_count})")
    print(f"spef_stitch: total capacitance {top_total:.6g} top + {len(instances)} x "
          f"{block_total * capacitance_scale:.6g} block = {expected_total:.6g}, written {written_total:.6g} "
          f"(units of {top.settings['C_UNIT'][1]})")
    if written != expected_count:
        fail(f"wrote {written} nets, expected {expected_count}")
    if abs(written_total - expected_total) > 1e-6 * expected_total:
        fail(f"wrote a total capacitance of {written_total:.6g}, expected {expected_total:.6g}")
    print(f"spef_stitch: wrote {arguments.output}")


if __name__ == "__main__":
    main()
