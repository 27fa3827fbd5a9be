#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_in to scan_out, with its length and inversion."""
import argparse
import fnmatch
import sys

from gate_netlist import BUFFER, INVERTER, SCAN_FLOP, Netlist, NetlistError


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}
        self.scan_outputs = {}

    def scan_output_nets(self, module):
        if module.name not in self.scan_outputs:
            bits = module.bits("scan_out") if module.ports.get("scan_out") == "output" else []
            self.scan_outputs[module.name] = {module.resolve(bit): bit for bit in bits}
        return self.scan_outputs[module.name]

    # the scan inputs that a net reaches through buffers and inverters: a flop's SI, a
    # block's scan_in or the level's scan_out
    def endpoints(self, module, net):
        ports = self.scan_output_nets(module)
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", ports[current], None, inversions))
            for instance, pin in module.loads.get(current, []):
                cell, pins = module.instances[instance]
                if cell in self.netlist.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    outputs = [nets[0] for name, nets in pins.items() if name in self.netlist.outputs[cell]]
                    step = 1 if INVERTER.match(cell) else 0
                    queue.extend((module.resolve(output), inversions + step) for output in outputs)
        return found

    def output_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        if pin in pins:
            return module.resolve(pins[pin][0])
        child = self.netlist.modules.get(cell)
        if child is not None:
            labels = [label for name in pins if name in child.ranges for label in child.bits(name)]
            nets = [net for name in pins if name in child.ranges for net in pins[name]]
            if pin in labels:
                return module.resolve(nets[labels.index(pin)])
        raise ChainError(f"{module.name}/{instance} has no connection on {pin}")

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.netlist.modules[module_name]
        target = f"scan_out[{index}]"
        net = module.resolve(f"scan_in[{index}]")
        flops = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise ChainError(f"{module_name} chain {index} loops at net {net}")
            visited.add(net)
            found = self.endpoints(module, net)
            if not found:
                raise ChainError(f"{module_name} chain {index} ends at net {net} after {len(flops)} flops")
            if len(found) > 1:
                names = ", ".join(f"{item[1]}.{item[2]}" if item[2] else item[1] for item in found)
                raise ChainError(f"{module_name} chain {index} forks at net {net} to {names}")
            kind, name, pin, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != target:
                    raise ChainError(f"{module_name} chain {index} leaves on {name}")
                break
            # a scan flop inverts, since its only output is QN
            if kind == "flop":
                flops.append(name)
                inversions += 1
                net = self.output_net(module, name, "QN")
            else:
                cell = module.instances[name][0]
                child = int(pin[len("scan_in["):-1])
                inner_flops, inner_inversions = self.chain(cell, child)
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                net = self.output_net(module, name, f"scan_out[{child}]")
        result = (flops, inversions)
        self.cache[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=2000)
    parser.add_argument("--model", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--off-chain", action="append", default=[], help="flops allowed off the chains")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlists, args.model)
        if args.top not in netlist.modules:
            raise ChainError(f"no module {args.top}")
        tracer = Tracer(netlist)
        failures = []
        chained = set()
        lines = []
        for index in range(args.chains):
            try:
                flops, inversions = tracer.chain(args.top, index)
            except ChainError as error:
                failures.append(str(error))
                continue
            chained.update(flops)
            inverted = inversions % 2
            lines.append(f"{index} {len(flops)} {inverted}")
            print(f"chain {index:2d}: {len(flops):5d} flops, scan_out {'inverted' if inverted else 'true'}")
            if len(flops) > args.limit:
                failures.append(f"chain {index} holds {len(flops)} flops, over {args.limit}")
            if not flops:
                failures.append(f"chain {index} holds no flop")
    except (NetlistError, ChainError) as error:
        sys.exit(f"FAIL  {error}")

    flops = netlist.flops(args.top)
    duplicates = len(chained) != sum(int(line.split()[1]) for line in lines)
    if duplicates:
        failures.append("a flop stands on two chains")
    off = sorted(name for name in flops if name not in chained)
    print(f"flops: {len(flops)}, on chains: {len(chained)}, off chains: {len(off)}")
    for name in off:
        allowed = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.off_chain)
        print(f"  off chain: {name}{'' if allowed else '  (not allowed)'}")
        if not allowed:
            failures.append(f"flop {name} is on no chain")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {args.chains} chains traced")


if __name__ == "__main__":
    main()
