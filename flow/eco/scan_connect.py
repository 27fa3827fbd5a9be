#!/usr/bin/env python3
"""Give a resynthesized netlist the scan connections of a routed level.

ECO 2's copy of ECO 1's scan_view.py, which stays as release 1.3 ran it. A
register that is off the chains in the routed level (the top's reset
synchronizers) stays as synthesized.

Synthesis writes plain flops and ties the scan outputs low, while the routed
database has scan flops on stitched chains. Before the ECO's netlist
comparison, each flop of the new netlist takes the routed flop's cell, its
scan enable from the scan_en port and its scan input from the register (or
scan_in port) that feeds it in the routed database, through buffers and hold
cells; each scan output follows the same way. The comparison then finds the
chains, the scan-enable tree and their hold cells unchanged.
"""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
FLOP_CELLS = re.compile(r"^(DFFHQN|SDFH)\w*_ASAP7_75t_\w+$")


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    for match in re.finditer(r";", text):
        yield text[position:match.end()]
        position = match.end()
    yield text[position:]


def parse_instance(statement):
    body = statement.strip()
    match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", body, flags=re.S)
    if not match:
        return None
    cell, name, pins = match.groups()
    if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
        return None
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins, flags=re.S):
        connections[pin] = net.strip()
    return cell, name.strip(), connections


def read(path):
    instances = {}
    order = []
    with open(path) as handle:
        for statement in statements(handle.read()):
            parsed = parse_instance(statement)
            if parsed is None:
                order.append(("text", statement))
                continue
            cell, name, connections = parsed
            instances[name] = (cell, connections)
            order.append(("instance", name, statement))
    return instances, order


def plain(name):
    return name[1:] if name.startswith("\\") else name


def drivers(instances):
    found = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                found[plain(net)] = (name, cell, pin)
    return found


# inverters on a scan path come in pairs from rebuffering
def source(net, driven_by, instances, limit=64):
    start = net
    inverted = False
    for _ in range(limit):
        if plain(net) not in driven_by or FLOP_CELLS.match(driven_by[plain(net)][1]):
            if inverted:
                raise SystemExit(f"scan path to {start} has an odd number of inverters")
            if plain(net) not in driven_by:
                return ("port", plain(net))
            return ("register", plain(driven_by[plain(net)][0]))
        name, cell, pin = driven_by[plain(net)]
        if not PASS_CELLS.match(cell):
            raise SystemExit(f"scan path through {cell} {name} at net {net}")
        inverted ^= cell.startswith("INV")
        net = instances[name][1]["A"]
    raise SystemExit(f"scan path from {net} is longer than {limit} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="resynthesized netlist")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed, _ = read(args.routed)
    driven_by = drivers(routed)
    new, order = read(args.synthesized)

    routed_flops = {plain(name): (cell, pins) for name, (cell, pins) in routed.items() if FLOP_CELLS.match(cell)}
    new_flops = {plain(name) for name, (cell, _) in new.items() if FLOP_CELLS.match(cell)}
    if new_flops != set(routed_flops):
        missing = sorted(set(routed_flops) - new_flops)[:10]
        extra = sorted(new_flops - set(routed_flops))[:10]
        raise SystemExit(f"registers differ: routed only {missing}, new only {extra}")

    output_of = {}
    for name, (cell, pins) in new.items():
        if FLOP_CELLS.match(cell):
            output_of[plain(name)] = pins["QN"]

    def new_net(origin):
        kind, name = origin
        return output_of[name] if kind == "register" else name

    lines = []
    rewired = 0
    plain_flops = 0
    for entry in order:
        if entry[0] == "text":
            lines.append(entry[1])
            continue
        _, name, statement = entry
        cell, pins = new[name]
        key = plain(name)
        if key in routed_flops and "SE" not in routed_flops[key][1]:
            plain_flops += 1
            lines.append(statement)
            continue
        if key in routed_flops:
            routed_cell, routed_pins = routed_flops[key]
            enable = source(routed_pins["SE"], driven_by, routed)
            if enable != ("port", args.scan_enable):
                raise SystemExit(f"{key}: scan enable comes from {enable}")
            scan_input = new_net(source(routed_pins["SI"], driven_by, routed))
            pins = dict(pins, SE=args.scan_enable, SI=scan_input)
            cell = routed_cell
            rewired += 1
        elif cell.startswith("BUF") and pins.get("Y", "").startswith("scan_out["):
            port = pins["Y"]
            routed_driver = [n for n, (c, p) in routed.items() if p.get("Y") == port]
            if len(routed_driver) != 1:
                raise SystemExit(f"{port}: {len(routed_driver)} drivers in the routed netlist")
            pins = dict(pins, A=new_net(source(routed[routed_driver[0]][1]["A"], driven_by, routed)))
        else:
            lines.append(statement)
            continue
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"\n  {cell} {name} (\n{connections}\n  );")

    with open(args.out, "w") as handle:
        handle.write("".join(lines))
        handle.write("\n")
    print(f"{rewired} registers take the routed scan connections, {plain_flops} stay off the chains as routed")


if __name__ == "__main__":
    sys.exit(main())
