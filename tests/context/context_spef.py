#!/usr/bin/env python3
"""The block's extracted parasitics, moved inside the context netlist."""

import sys

# Read with -path, the nets on the block's pins end at the pin, where the
# timer finds neither the outside driver nor the outside loads, and a second
# SPEF for those nets alone replaces the first. So the whole file is written
# again for the context: every name moves under u_hub, the pin nets go to
# the context's top, and each pin node becomes the neighbour's pin, any
# further outside pin tied to it.
TIE_OHMS = 0.001


def read_boundary(path):
    # pin_net port|pin outside_pin... (outside pins as instance/pin)
    boundary = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words:
                boundary[words[0]] = (words[1], words[2:])
    return boundary


def spef_pin(pin):
    instance, name = pin.rsplit("/", 1)
    return f"{instance}:{name}"


def main():
    hub_spef, boundary_file, out_file = sys.argv[1:4]
    boundary = read_boundary(boundary_file)

    nets = set()
    ports = {}
    with open(hub_spef) as spef:
        section = None
        for line in spef:
            if line.startswith("*D_NET"):
                nets.add(line.split()[1])
                section = None
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports":
                words = line.split()
                if words:
                    ports[words[0]] = words[1]
    unknown = sorted(set(ports) ^ set(boundary))
    if not ports or unknown:
        sys.exit(f"context_spef: the block's pins and the context's differ at {' '.join(unknown[:5])}")

    def node(token):
        if token in ports:
            kind, outside = boundary[token]
            return token if kind == "port" else spef_pin(outside[0])
        return token

    moved = 0
    with open(hub_spef) as spef, open(out_file, "w") as out:
        section = "header"
        port = None
        counts = {}
        for line in spef:
            if section == "header":
                if line.startswith("*DESIGN "):
                    line = '*DESIGN "roi_context"\n'
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                out.write(line)
                continue
            if section == "names":
                if line.startswith("*PORTS"):
                    section = "ports"
                    out.write(line)
                    for name, (kind, _) in boundary.items():
                        if kind == "port":
                            out.write(f"{name} {ports[name]}\n")
                    continue
                words = line.split(None, 1)
                if len(words) == 2:
                    key, name = words[0], words[1].strip()
                    if not (key in nets and name in ports):
                        name = f"u_hub/{name}"
                    line = f"{key} {name}\n"
                out.write(line)
                continue
            if section == "ports":
                if not line.startswith("*D_NET"):
                    continue
                out.write("\n")
                section = "nets"
            words = line.split()
            if not words:
                out.write(line)
                continue
            head = words[0]
            if head == "*D_NET":
                port = None
                key = words[1]
                out.write(line)
                continue
            if head in ("*CONN", "*CAP", "*RES", "*END"):
                if port is not None:
                    kind, outside = boundary[port]
                    ties = outside if kind == "port" else outside[1:]
                    anchor = port if kind == "port" else spef_pin(outside[0])
                    if section == "*CONN":
                        direction = "O" if ports[port] == "I" else "I"
                        out.writelines(f"*I {spef_pin(pin)} {direction}\n" for pin in ties)
                    if head == "*END" and section != "*RES" and ties:
                        out.write("*RES\n")
                        section = "*RES"
                        counts[section] = 0
                    if section == "*RES" and head == "*END":
                        for pin in ties:
                            counts[section] += 1
                            out.write(f"{counts[section]} {anchor} {spef_pin(pin)} {TIE_OHMS}\n")
                section = head
                counts[section] = 0
                out.write(line)
                continue
            if section == "*CONN":
                if head == "*P":
                    port = words[1]
                    kind, outside = boundary[port]
                    if kind == "pin":
                        direction = "O" if ports[port] == "I" else "I"
                        line = f"*I {spef_pin(outside[0])} {direction}\n"
                    moved += 1
                out.write(line)
                continue
            if section in ("*CAP", "*RES"):
                counts[section] += 1
                if len(words) >= 3 and (words[1] in ports or words[2] in ports):
                    line = " ".join([words[0]] + [node(word) for word in words[1:-1]] + [words[-1]]) + "\n"
            out.write(line)
    print(f"context_spef: {moved} pin nets carried out to the neighbours")


if __name__ == "__main__":
    main()
