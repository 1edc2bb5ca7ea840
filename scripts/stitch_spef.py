#!/usr/bin/env python3
"""Stitch the tile's port nets into the top's SPEF."""

import argparse
import re
import sys

SECTIONS = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*PHYSICAL_PORTS", "*DEFINE", "*PDEFINE",
            "*D_NET", "*R_NET", "*VARIATION_PARAMETERS")
UNITS = ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")
SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
JUNCTION = 9000000


def unescape(name):
    return name.replace("\\", "")


class Spef:
    """Header, name map and net blocks of one SPEF file, read in one pass."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.units = {}

    def scale(self, keyword):
        words = self.units.get(keyword, "").split()
        if len(words) != 2 or words[1].upper() not in SCALES:
            raise ValueError(f"{self.path}: cannot read {keyword} '{self.units.get(keyword)}'")
        return float(words[0]) * SCALES[words[1].upper()]

    def expand(self, token):
        match = re.match(r"\*(\d+)(.*)$", token)
        if not match:
            return token
        if match.group(1) not in self.names:
            raise ValueError(f"{self.path}: name *{match.group(1)} is not in the name map")
        return self.names[match.group(1)] + match.group(2)

    # Yield ("text", lines) for everything outside the nets and ("net", lines) for each net
    def blocks(self):
        section = "header"
        block = []
        with open(self.path) as source:
            for line in source:
                words = line.split()
                keyword = words[0] if words else ""
                if section == "net":
                    block.append(line)
                    if keyword == "*END":
                        yield "net", block
                        block = []
                        section = "between"
                    continue
                if keyword == "*R_NET":
                    raise ValueError(f"{self.path}: reduced nets (*R_NET) are not supported")
                if keyword == "*D_NET":
                    if block:
                        yield "text", block
                    block = [line]
                    section = "net"
                    continue
                if keyword in UNITS:
                    self.units[keyword] = " ".join(words[1:])
                if keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in SECTIONS:
                    section = "other"
                elif section == "map" and re.match(r"\*\d+$", keyword) and len(words) >= 2:
                    self.names[keyword[1:]] = words[1]
                block.append(line)
        if section == "net":
            raise ValueError(f"{self.path}: the last net has no *END")
        if block:
            yield "text", block


def parse_net(spef, lines):
    """Split a net block into its name, total capacitance, connections, capacitors and resistors."""
    words = lines[0].split()
    if len(words) < 3:
        raise ValueError(f"{spef.path}: cannot read '{lines[0].strip()}'")
    net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
    part = None
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            part = words[0]
        elif words[0] == "*END":
            break
        elif part == "*CONN" and words[0] in ("*P", "*I"):
            net["conn"].append(words)
        elif part == "*CAP" and len(words) in (3, 4):
            net["cap"].append(words[1:])
        elif part == "*RES" and len(words) == 4:
            net["res"].append(words[1:])
        elif part == "*INDUC":
            continue
        else:
            raise ValueError(f"{spef.path}: cannot read '{line.strip()}' in net {net['name']}")
    return net


def read_tile_ports(spef):
    """Keep the tile's nets that reach a port, by the port's name."""
    ports = {}
    for kind, lines in spef.blocks():
        if kind != "net":
            continue
        net = parse_net(spef, lines)
        names = [spef.expand(words[1]) for words in net["conn"] if words[0] == "*P"]
        if not names:
            continue
        if len(names) > 1:
            raise ValueError(f"{spef.path}: net {net['name']} reaches {len(names)} ports, and feedthroughs are"
                             " not supported")
        port = names[0]
        net["port"] = unescape(port)
        net["name"] = spef.expand(net["name"])
        net["conn"] = [[words[0], spef.expand(words[1])] + words[2:] for words in net["conn"] if words[0] == "*I"]
        net["pins"] = {unescape(words[1]) for words in net["conn"]}
        net["cap"] = [[spef.expand(word) for word in cap[:-1]] + [cap[-1]] for cap in net["cap"]]
        net["res"] = [[spef.expand(res[0]), spef.expand(res[1]), res[2]] for res in net["res"]]
        ports[unescape(port)] = net
    return ports


def own_node(net, cap):
    """Take the node of a capacitor that lies on the net itself."""
    for token in cap[:-1]:
        name = unescape(token)
        if name == net["port"] or name.startswith(unescape(net["name"]) + ":") or name in net["pins"]:
            return token
    raise ValueError(f"net {net['name']} has a capacitor on no node of its own: {' '.join(cap)}")


def stitch(top, tile, instances, output):
    ports = read_tile_ports(tile)
    used = {}
    merged = 0
    with open(output, "w") as sink:
        for kind, lines in top.blocks():
            if kind == "text":
                sink.writelines(lines)
                continue
            if merged == 0:
                for keyword in ("*DIVIDER", "*DELIMITER"):
                    if top.units.get(keyword) != tile.units.get(keyword):
                        raise ValueError(f"{keyword} is '{top.units.get(keyword)}' in the top and"
                                         f" '{tile.units.get(keyword)}' in the tile")
                capacitance = tile.scale("*C_UNIT") / top.scale("*C_UNIT")
                resistance = tile.scale("*R_UNIT") / top.scale("*R_UNIT")
            net = parse_net(top, lines)

            # Find the tile pins on this net that have a wire inside the tile, and name a junction node for each
            # A pin without a wire inside, such as an unused input, stays a pin of the top's net.
            junctions = {}
            for words in net["conn"]:
                if words[0] != "*I":
                    continue
                pin = unescape(top.expand(words[1]))
                instance, _, port = pin.rpartition(":")
                if instance in instances and port in ports:
                    junctions[pin] = (instance, port, f"{net['name']}:{JUNCTION + len(junctions)}")
            if not junctions:
                sink.writelines(lines)
                continue
            merged += 1

            def top_node(token):
                key = unescape(top.expand(token))
                return junctions[key][2] if key in junctions else token

            conn = [words for words in net["conn"]
                    if not (words[0] == "*I" and unescape(top.expand(words[1])) in junctions)]
            caps = [[top_node(word) for word in cap[:-1]] + [cap[-1]] for cap in net["cap"]]
            resistors = [[top_node(res[0]), top_node(res[1]), res[2]] for res in net["res"]]
            total = net["total"]

            # Add each tile's own wire from the port to its cells
            # Coupling capacitors of the tile's wire are put to ground, as a session without coupling does.
            for instance, port, junction in junctions.values():
                segment = ports[port]
                used[(instance, port)] = True
                total += segment["total"] * capacitance

                def tile_node(token):
                    if unescape(token) == segment["port"]:
                        return junction
                    if ":" not in token:
                        raise ValueError(f"{tile.path}: net {segment['name']} names port {token} in its wire")
                    return f"{instance}/{token}"

                for words in segment["conn"]:
                    conn.append([words[0], f"{instance}/{words[1]}"] + words[2:])
                for cap in segment["cap"]:
                    caps.append([tile_node(own_node(segment, cap)), f"{float(cap[-1]) * capacitance:g}"])
                for res in segment["res"]:
                    resistors.append([tile_node(res[0]), tile_node(res[1]), f"{float(res[2]) * resistance:g}"])

            sink.write(f"*D_NET {net['name']} {total:g}\n*CONN\n")
            for words in conn:
                sink.write(" ".join(words) + "\n")
            sink.write("*CAP\n")
            for index, cap in enumerate(caps, 1):
                sink.write(f"{index} {' '.join(cap)}\n")
            sink.write("*RES\n")
            for index, res in enumerate(resistors, 1):
                sink.write(f"{index} {' '.join(res)}\n")
            sink.write("*END\n\n")
    return merged, len(used), len(ports) * len(instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("instances", nargs="+")
    arguments = parser.parse_args()
    top = Spef(arguments.top)
    tile = Spef(arguments.tile)
    try:
        merged, used, available = stitch(top, tile, set(arguments.instances), arguments.output)
    except (OSError, ValueError) as error:
        print(f"stitch_spef: FAIL ({error})")
        return 1
    if merged == 0:
        print(f"stitch_spef: FAIL (no net of {arguments.top} reaches {', '.join(sorted(arguments.instances))})")
        return 1
    print(f"stitch_spef: {merged} top nets joined with {used} of {available} tile port wires,"
          f" wrote {arguments.output}")
    print("stitch_spef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
