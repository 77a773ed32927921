#!/usr/bin/env python3
"""The top's and the partitions' extracted parasitics as one SPEF of the linked design."""

import hashlib
import os
import sys

# OpenSTA starts a corner's parasitics afresh at each read_spef -corner, so
# the partitions read with -path beside the top are lost at the next read.
# They are written into the top's file instead: names move under the
# partition instance with the top's divider, and a partition's net on a pin
# joins the top's net there, the partition pin being their common node.
HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
SECTIONS = ("*CONN", "*CAP", "*RES")


def fail(message):
    sys.exit(f"flat_spef: {message}")


def content_key(paths, arguments):
    digest = hashlib.sha256()
    with open(__file__, "rb") as script:
        digest.update(script.read())
    digest.update("\0".join(arguments).encode())
    for path in paths:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 24), b""):
                digest.update(block)
    return digest.hexdigest()


def read_preamble(spef):
    # Header, name map and ports, up to the first net
    lines, header, names, ports = [], {}, {}, {}
    section = "header"
    for line in spef:
        words = line.split()
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            missing = [key for key in HEADER_KEYS if key not in header]
            if missing:
                fail(f"{spef.name} has no {' '.join(missing)}")
            return lines, header, names, ports, line
        elif section == "header" and words and words[0] in HEADER_KEYS:
            header[words[0]] = " ".join(words[1:])
        elif section == "names" and len(words) == 2:
            names[words[0]] = words[1]
        elif section == "ports" and len(words) >= 2:
            ports[words[0]] = words[1]
        elif words and section != "header":
            fail(f"{spef.name}: unexpected line {line.strip()}")
        lines.append(line)
    fail(f"{spef.name} has no nets")


def nets_of(path):
    # Each *D_NET block as its lines
    with open(path) as spef:
        block = [read_preamble(spef)[4]]
        for line in spef:
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                elif line.strip():
                    fail(f"{path}: unexpected line {line.strip()}")
                continue
            block.append(line)
            if line.startswith("*END"):
                yield block
                block = None
    if block is not None:
        fail(f"{path} ends inside net {block[0].split()[1]}")


def sections_of(block, path):
    sections = {name: [] for name in SECTIONS}
    section = None
    for line in block[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] in SECTIONS:
            section = words[0]
        elif section is None:
            fail(f"{path}: {line.strip()} before the connections of net {block[0].split()[1]}")
        else:
            sections[section].append(words)
    return sections


def total_capacitance(block, path):
    words = block[0].split()
    try:
        return float(words[2])
    except (IndexError, ValueError):
        fail(f"{path}: no total capacitance on {block[0].strip()}")


class Partition:
    """A partition's SPEF, read once for all of its instances."""

    def __init__(self, path):
        self.path = path
        with open(path) as spef:
            _, self.header, self.names, self.ports, _ = read_preamble(spef)
        self.divider = self.header["*DIVIDER"]
        self.largest_index = max(int(index[1:]) for index in self.names)

        # Port nets, kept whole for the top's nets they join
        self.port_nets = {}
        self.net_of_port = {}
        for block in nets_of(path):
            ports = [self.names.get(line.split()[1], line.split()[1]) for line in block if line.startswith("*P ")]
            if ports:
                net = block[0].split()[1]
                self.port_nets[net] = (ports, block)
                for port in ports:
                    self.net_of_port[port] = net


class FlatSpef:
    def __init__(self, top_path, instances):
        self.top_path = top_path
        self.instances = instances
        with open(top_path) as spef:
            self.preamble, self.header, self.names, _, _ = read_preamble(spef)
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        self.partitions = {path: Partition(path) for path in sorted(set(instances.values()))}
        for partition in self.partitions.values():
            for key in HEADER_KEYS[1:]:
                if partition.header[key] != self.header[key]:
                    fail(f"{partition.path} has {key} {partition.header[key]}, the top {self.header[key]}")

        # Partition instances in the top's name map
        index_of_name = {name: index for index, name in self.names.items()}
        self.instance_index = {}
        for instance in instances:
            if instance not in index_of_name:
                fail(f"{top_path} has no instance {instance}")
            self.instance_index[instance] = index_of_name[instance]

        # Index offsets past the top's
        self.offsets = {}
        next_index = max(int(index[1:]) for index in self.names) + 1
        for instance, path in instances.items():
            self.offsets[instance] = next_index
            next_index += self.partitions[path].largest_index + 1

        # The top's nets on partition pins
        instance_of_index = {index: instance for instance, index in self.instance_index.items()}
        self.pins_of_net = {}
        self.net_of_pin = {}
        for block in nets_of(top_path):
            net = block[0].split()[1]
            for words in sections_of(block, top_path)["*CONN"]:
                owner, _, pin = words[1].rpartition(self.delimiter)
                if words[0] == "*I" and owner in instance_of_index:
                    instance = instance_of_index[owner]
                    if (instance, pin) in self.net_of_pin:
                        fail(f"{instance}{self.delimiter}{pin} on two of the top's nets")
                    self.net_of_pin[instance, pin] = net
                    self.pins_of_net.setdefault(net, []).append((instance, pin))

    def moved_name(self, instance, name):
        divider = self.partitions[self.instances[instance]].divider
        moved = []
        characters = iter(name)
        for character in characters:
            if character == "\\":
                escaped = next(characters, "")
                moved.append("\\" + (self.divider if escaped == divider else escaped))
            elif character == divider:
                moved.append(self.divider)
            elif character == self.divider:
                moved.append("\\" + self.divider)
            else:
                moved.append(character)
        return self.names[self.instance_index[instance]] + self.divider + "".join(moved)

    def moved_net(self, instance, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.offsets[instance]}"
        return self.moved_name(instance, token)

    def moved_node(self, instance, token):
        partition = self.partitions[self.instances[instance]]
        owner, found, pin = token.rpartition(self.delimiter)
        if found:
            return self.moved_net(instance, owner) + self.delimiter + pin
        port = partition.names.get(token, token)
        if port not in partition.ports:
            fail(f"{partition.path}: node {token} is neither a port nor a pin")
        return self.instance_index[instance] + self.delimiter + port

    def moved_element(self, instance, words, number):
        nodes = [self.moved_node(instance, word) for word in words[1:-1]]
        return " ".join([str(number)] + nodes + [words[-1]]) + "\n"

    def joined_net(self, net, block):
        # The top's net and the partitions' wires behind its partition pins
        sections = sections_of(block, self.top_path)
        lines = {"*CONN": [" ".join(words) + "\n" for words in sections["*CONN"]]}
        for name in SECTIONS[1:]:
            lines[name] = [" ".join([str(number)] + words[1:]) + "\n" for number, words in enumerate(sections[name], 1)]
        capacitance = total_capacitance(block, self.top_path)
        folded = set()
        for instance, pin in self.pins_of_net[net]:
            partition = self.partitions[self.instances[instance]]
            partition_net = partition.net_of_port.get(pin)
            if partition_net is None or (instance, partition_net) in folded:
                continue
            folded.add((instance, partition_net))
            ports, partition_block = partition.port_nets[partition_net]
            for port in ports:
                if self.net_of_pin.get((instance, port)) != net:
                    fail(f"{instance}'s net {partition_net} joins the top's nets {net} and "
                         f"{self.net_of_pin.get((instance, port))}")
            capacitance += total_capacitance(partition_block, partition.path)
            partition_sections = sections_of(partition_block, partition.path)
            own_nodes = set()
            for words in partition_sections["*CONN"]:
                own_nodes.add(words[1])
                if words[0] != "*P":
                    lines["*CONN"].append(" ".join([words[0], self.moved_node(instance, words[1])] + words[2:]) + "\n")
            for words in partition_sections["*RES"]:
                lines["*RES"].append(self.moved_element(instance, words, len(lines["*RES"]) + 1))

            # The timer grounds a coupling capacitor at its full value on the
            # node of the net being read, but only if that node's net is the
            # net read; the partition's nodes here are on the partition's own
            # net, so their coupling is written grounded as the timer takes it.
            for words in partition_sections["*CAP"]:
                if len(words) == 4:
                    own = [word for word in words[1:3]
                           if word in own_nodes or word.rpartition(self.delimiter)[0] == partition_net]
                    if not own:
                        fail(f"{partition.path}: coupling {' '.join(words)} on net {partition_net} has no node of it")
                    words = [words[0], own[0], words[3]]
                lines["*CAP"].append(self.moved_element(instance, words, len(lines["*CAP"]) + 1))
        text = [f"*D_NET {net} {capacitance:.6g}\n"]
        for name in SECTIONS:
            text.append(name + "\n")
            text.extend(lines[name])
        text.append("*END\n")
        return text

    def partition_net(self, instance, block):
        partition = self.partitions[self.instances[instance]]
        words = block[0].split()
        text = [" ".join([words[0], self.moved_net(instance, words[1])] + words[2:]) + "\n"]
        sections = sections_of(block, partition.path)
        for name in SECTIONS:
            text.append(name + "\n")
            for words in sections[name]:
                if name == "*CONN":
                    text.append(" ".join([words[0], self.moved_node(instance, words[1])] + words[2:]) + "\n")
                else:
                    text.append(self.moved_element(instance, words, words[0]))
        text.append("*END\n")
        return text

    def write(self, out, source):
        out.write(f"// Written by tests/physical/flat_spef.py from {source}\n")
        nets = joined = 0
        for line in self.preamble:
            if line.startswith("*PORTS"):
                for instance, path in self.instances.items():
                    for index, name in self.partitions[path].names.items():
                        out.write(f"{self.moved_net(instance, index)} {self.moved_name(instance, name)}\n")
                out.write("\n")
            out.write(line)

        for block in nets_of(self.top_path):
            net = block[0].split()[1]
            if net in self.pins_of_net:
                block = self.joined_net(net, block)
                joined += 1
            out.writelines(block)
            out.write("\n")
            nets += 1

        for instance, path in self.instances.items():
            partition = self.partitions[path]
            for block in nets_of(path):
                partition_net = block[0].split()[1]
                if partition_net in partition.port_nets:
                    ports = partition.port_nets[partition_net][0]
                    if not any((instance, port) in self.net_of_pin for port in ports):
                        fail(f"{instance}'s net {partition_net} reaches its pins {' '.join(ports)}, "
                             f"which no net in {self.top_path} connects")
                    continue
                out.writelines(self.partition_net(instance, block))
                out.write("\n")
                nets += 1
        return nets, joined


def main():
    if len(sys.argv) < 4:
        fail("usage: flat_spef.py OUT TOP_SPEF INSTANCE=PARTITION_SPEF...")
    out_path, top_path = sys.argv[1:3]
    instances = {}
    for argument in sys.argv[3:]:
        instance, _, path = argument.partition("=")
        if not instance or not path or instance in instances:
            fail(f"partition argument {argument} is not a new INSTANCE=SPEF")
        instances[instance] = path

    # Cache by content
    inputs = [top_path] + sorted(set(instances.values()))
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    key = content_key(inputs, sys.argv[2:])
    key_path = out_path + ".key"
    if os.path.isfile(out_path) and os.path.isfile(key_path):
        with open(key_path) as stored:
            if stored.read().strip() == key:
                print(f"flat_spef: {out_path} is up to date")
                return

    merge = FlatSpef(top_path, instances)
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    if os.path.isfile(key_path):
        os.remove(key_path)
    partial = out_path + ".partial"
    with open(partial, "w") as out:
        nets, joined = merge.write(out, " ".join(sys.argv[2:]))
    os.replace(partial, out_path)
    with open(key_path, "w") as stored:
        stored.write(key + "\n")
    print(f"flat_spef: {out_path}, {nets} nets, {joined} of the top's joined with partition wires")


if __name__ == "__main__":
    main()
