#!/usr/bin/env python3
# usage: tests/flat_timing/merge_spef.py TOP.spef PARTITION.spef INSTANCE... -o FLAT.spef
#
# OpenSTA leaves a net that crosses a partition's edge with the top's part of its parasitics only,
# so each such net is joined here with the partition's part into one flat net.
import sys


def fail(message):
    print(f"merge_spef: {message}", file=sys.stderr)
    sys.exit(1)


class Net:
    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.conns = []
        self.caps = []
        self.resistors = []


def read(path):
    header = []
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if net is None:
                if key == "*D_NET":
                    section = None
                elif key == "*NAME_MAP":
                    section = "map"
                    continue
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "skip"
                    continue
                elif section == "map":
                    names[key] = fields[1]
                    continue
                elif section == "skip":
                    continue
                elif key.startswith("*") and key[1:2].isalpha():
                    header.append(line.rstrip("\n"))
                    continue
            if key == "*D_NET":
                name = expand(fields[1], names)
                net = Net(name, float(fields[2]))
                nets[name] = net
            elif key == "*R_NET":
                fail(f"{path}:{number}: reduced nets are not read")
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is None:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif section == "*CONN" and key in ("*P", "*I"):
                net.conns.append([key, expand(fields[1], names)] + fields[2:])
            elif section == "*CAP" and len(fields) in (3, 4):
                net.caps.append([expand(field, names) for field in fields[1:-1]] + [fields[-1]])
            elif section == "*RES" and len(fields) == 4:
                net.resistors.append([expand(fields[1], names), expand(fields[2], names), fields[3]])
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not nets:
        fail(f"{path} holds no net")
    return header, nets


def expand(token, names):
    if token.startswith("*"):
        head, colon, tail = token.partition(":")
        if head not in names:
            fail(f"name {head} is not in the name map")
        return names[head] + colon + tail
    return token


def split(node):
    head, colon, tail = node.rpartition(":")
    return (head, tail) if colon else (node, None)


def main():
    arguments = sys.argv[1:]
    if "-o" not in arguments or len(arguments) < 5:
        fail("usage: merge_spef.py TOP.spef PARTITION.spef INSTANCE... -o FLAT.spef")
    output = arguments[arguments.index("-o") + 1]
    top_path, partition_path, *instances = arguments[:arguments.index("-o")]

    header, top = read(top_path)
    partition_header, partition = read(partition_path)
    if header != partition_header:
        fields = {line.split()[0]: line for line in header}
        for line in partition_header:
            key = line.split()[0]
            if key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT") and fields.get(key) != line:
                fail(f"the two files differ in {key}: {fields.get(key)} and {line}")
    if "*DIVIDER /" not in header or "*DELIMITER :" not in header:
        fail("the divider must be / and the delimiter : (rewrite the SPEF first)")

    # Top nets that reach each partition pin
    pin_owner = {}
    for net in top.values():
        for conn in net.conns:
            if conn[0] == "*I" and split(conn[1])[0] in instances:
                pin_owner[conn[1]] = net

    # Partition nets that end at a port
    port_net = {}
    for net in partition.values():
        ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
        if len(ports) > 1:
            fail(f"partition net {net.name} reaches {len(ports)} ports")
        if ports:
            port_net[ports[0]] = net

    # New name and node numbering of every partition net in every instance
    merged = {}
    for index, instance in enumerate(instances):
        offset = (index + 1) * 100_000_000
        for net in partition.values():
            ports = [conn[1] for conn in net.conns if conn[0] == "*P"]
            owner = pin_owner.get(f"{instance}:{ports[0]}") if ports else None
            if owner is not None:
                merged[instance, net.name] = (owner.name, offset)
            else:
                merged[instance, net.name] = (f"{instance}/{net.name}", 0)

    def junction(instance):
        return 10_000_000 + instances.index(instance)

    def rename_partition(instance, node):
        head, tail = split(node)
        if tail is None:
            # a port: the point where the top's wire meets the partition's
            net = port_net.get(head)
            if net is None:
                fail(f"node {node} of {instance} is neither a port nor a net's node")
            name, _ = merged[instance, net.name]
            return f"{name}:{junction(instance)}"
        if head in partition:
            name, offset = merged[instance, head]
            return f"{name}:{offset + int(tail)}" if offset else f"{name}:{tail}"
        return f"{instance}/{head}:{tail}"

    def rename_top(net, node):
        head, tail = split(node)
        if tail is not None and node in pin_owner:
            return f"{pin_owner[node].name}:{junction(head)}"
        return node

    # Join
    flat = {name: Net(name, net.cap) for name, net in top.items()}
    for name, net in top.items():
        joined = flat[name]
        joined.conns = [conn for conn in net.conns if not (conn[0] == "*I" and conn[1] in pin_owner)]
        joined.caps = [[rename_top(net, node) for node in cap[:-1]] + [cap[-1]] for cap in net.caps]
        joined.resistors = [[rename_top(net, res[0]), rename_top(net, res[1]), res[2]] for res in net.resistors]
    for instance in instances:
        for net in partition.values():
            name, _ = merged[instance, net.name]
            joined = flat.setdefault(name, Net(name, 0.0))
            joined.cap += net.cap
            for conn in net.conns:
                if conn[0] == "*I":
                    joined.conns.append(["*I", f"{instance}/{conn[1]}"] + conn[2:])
            joined.caps += [[rename_partition(instance, node) for node in cap[:-1]] + [cap[-1]] for cap in net.caps]
            joined.resistors += [[rename_partition(instance, res[0]), rename_partition(instance, res[1]), res[2]]
                                 for res in net.resistors]

    # A partition port that no top net reaches becomes a plain node of its net
    with open(output, "w") as stream:
        for line in header:
            stream.write(line + "\n")
        stream.write("\n")
        for net in flat.values():
            stream.write(f"*D_NET {net.name} {net.cap:.6g}\n*CONN\n")
            for conn in net.conns:
                stream.write(" ".join(conn) + "\n")
            stream.write("*CAP\n")
            for number, cap in enumerate(net.caps, 1):
                stream.write(f"{number} {' '.join(cap)}\n")
            stream.write("*RES\n")
            for number, res in enumerate(net.resistors, 1):
                stream.write(f"{number} {' '.join(res)}\n")
            stream.write("*END\n\n")
    joined_count = sum(1 for (instance, name), (new, offset) in merged.items() if offset)
    print(f"merge_spef: {len(flat)} nets, {joined_count} joined across {len(instances)} partition edges")


main()
