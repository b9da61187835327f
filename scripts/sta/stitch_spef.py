#!/usr/bin/env python3
# =============================================================================
# stitch_spef.py : one flat SPEF of the top and its tiles
# =============================================================================

# OpenSTA keeps one parasitic network for each top-level net. Read with
# read_spef -path, a tile's port net and the top net it joins overwrite each
# other, so the wire on one side of every tile pin is lost. Here the two are
# joined at the tile pin into one network under the top net's name.

import argparse
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Net:
    __slots__ = ("name", "cap", "conn", "caps", "ress")

    def __init__(self, name, cap):
        self.name, self.cap, self.conn, self.caps, self.ress = name, cap, [], [], []


def read_spef(path):
    """Header lines, ports, name map and nets of one SPEF file."""
    header, ports, names, nets = [], [], {}, []
    section, net = "header", None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = key
            elif key == "*D_NET":
                net = Net(names.get(words[1], words[1]), float(words[2]))
                section = "conn"
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*INDUC":
                raise ValueError(f"{path}: inductance is not handled")
            elif key == "*END":
                nets.append(net)
                net, section = None, "between"
            elif key == "*R_NET":
                raise ValueError(f"{path}: reduced nets are not handled")
            elif section == "header":
                header.append(line)
            elif section == "map":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.append([names.get(words[0], words[0])] + words[1:])
            elif section in ("*POWER_NETS", "*GROUND_NETS"):
                continue
            elif section == "*CONN" and key in ("*P", "*I"):
                net.conn.append([key, words[1]] + words[2:])
            elif section == "*CAP" and len(words) in (3, 4):
                net.caps.append(words[1:])
            elif section == "*RES" and len(words) == 4:
                net.ress.append(words[1:])
            else:
                raise ValueError(f"{path}: unparsed line {line[:80]!r}")
    # Mapped names in pins and nodes (*12:A, *12:3)
    if names:
        expand = re.compile(r"\*\d+")

        def unmap(text):
            return expand.sub(lambda match: names.get(match.group(0), match.group(0)), text)

        for net in nets:
            for row in net.conn:
                row[1] = unmap(row[1])
            for row in net.caps + net.ress:
                for index in range(len(row) - 1):
                    row[index] = unmap(row[index])
    units = {line.split()[0]: line.split(None, 1)[1] for line in header if line.split()[0] in UNITS}
    return header, ports, units, nets


def rename_tile(token, tile, ports, delimiter):
    """A tile's node or pin as seen from the top."""
    if token in ports:
        return f"{tile}{delimiter}{token}"
    return f"{tile}/{token}"


def write_net(stream, name, cap, conn, caps, ress):
    stream.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for row in conn:
        stream.write(" ".join(row) + "\n")
    stream.write("*CAP\n")
    for index, row in enumerate(caps, 1):
        stream.write(f"{index} {' '.join(row)}\n")
    stream.write("*RES\n")
    for index, row in enumerate(ress, 1):
        stream.write(f"{index} {' '.join(row)}\n")
    stream.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tiles", required=True, help="tile instance names, space separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    tiles = args.tiles.split()

    try:
        top_header, top_ports, top_units, top_nets = read_spef(args.top)
        _, tile_ports, tile_units, tile_nets = read_spef(args.tile)
        if top_units != tile_units:
            raise ValueError(f"the units differ: top {top_units}, tile {tile_units}")
        delimiter = top_units.get("*DELIMITER", ":").strip()
        ports = {row[0] for row in tile_ports}

        # Tile nets that reach a port, by port
        port_net = {}
        for net in tile_nets:
            for row in net.conn:
                if row[0] == "*P":
                    port_net[row[1]] = net
        missing = sorted(ports - port_net.keys())
        if missing:
            raise ValueError(f"the tile SPEF has no net for ports {', '.join(missing[:3])}")

        # Top nets joined to tile pins
        joined = {}
        pin = re.compile(rf"^({'|'.join(map(re.escape, tiles))}){re.escape(delimiter)}(.+)$")
        for net in top_nets:
            for row in net.conn:
                match = pin.match(row[1])
                if row[0] == "*I" and match and match.group(2) in port_net:
                    joined.setdefault(net.name, []).append((match.group(1), match.group(2)))
        seen_tiles = {tile for pairs in joined.values() for tile, _ in pairs}
        if seen_tiles != set(tiles):
            raise ValueError(f"no top net reaches tiles {', '.join(sorted(set(tiles) - seen_tiles))}")

        used = set()
        count = 0
        with open(args.out, "w") as stream:
            stream.write("\n".join(top_header) + "\n\n*PORTS\n")
            for row in top_ports:
                stream.write(" ".join(row) + "\n")
            stream.write("\n")

            for net in top_nets:
                conn, caps, ress, cap = list(net.conn), list(net.caps), list(net.ress), net.cap
                own = net.name + delimiter
                numbers = [int(token[len(own):]) for row in net.caps + net.ress for token in row[:-1]
                           if token.startswith(own) and token[len(own):].isdigit()]
                next_node = [max(numbers, default=0) + 1]
                for tile, port in joined.get(net.name, []):
                    inner = port_net[port]
                    used.add((tile, id(inner)))
                    cap += inner.cap
                    inner_prefix = inner.name + delimiter
                    nodes = {}

                    # Inner nodes of the tile's net are numbered on in the top net
                    def local(token):
                        if token.startswith(inner_prefix) and token[len(inner_prefix):].isdigit():
                            if token not in nodes:
                                nodes[token] = f"{own}{next_node[0]}"
                                next_node[0] += 1
                            return nodes[token]
                        return rename_tile(token, tile, ports, delimiter)

                    conn += [[row[0] if row[0] == "*I" else "*I", local(row[1])] + row[2:]
                             for row in inner.conn if row[0] == "*I"]
                    caps += [[local(token) for token in row[:-1]] + [row[-1]] for row in inner.caps]
                    ress += [[local(row[0]), local(row[1]), row[2]] for row in inner.ress]
                write_net(stream, net.name, cap, conn, caps, ress)
                count += 1

            for tile in tiles:
                for net in tile_nets:
                    if (tile, id(net)) in used:
                        continue

                    def local(token):
                        return rename_tile(token, tile, ports, delimiter)

                    conn = [["*I", local(row[1])] + row[2:] for row in net.conn]
                    caps = [[local(token) for token in row[:-1]] + [row[-1]] for row in net.caps]
                    ress = [[local(row[0]), local(row[1]), row[2]] for row in net.ress]
                    write_net(stream, f"{tile}/{net.name}", net.cap, conn, caps, ress)
                    count += 1
    except (OSError, ValueError, IndexError) as error:
        print(f"stitch_spef: FAIL ({error})")
        return 1

    print(f"stitch_spef: {count} nets, {sum(len(pairs) for pairs in joined.values())} tile pins joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
