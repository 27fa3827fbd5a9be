#!/usr/bin/env python3
"""Hierarchical references to the registers and macro pins that the latency run watches."""
import argparse
import re
import sys

from gate_netlist import FLOP, Netlist, NetlistError


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def flop_output(netlist, cell):
    outputs = netlist.outputs[cell]
    for pin in ("QN", "Q"):
        if pin in outputs:
            return pin
    raise NetlistError(f"flop cell {cell} has no Q or QN")


def pick(module, pattern, what):
    regex = re.compile(pattern)
    names = sorted((name for name in module.instances if regex.search(name)), key=natural)
    if not names:
        raise NetlistError(f"no instance of {module.name} matches the {what} pattern '{pattern}'")
    return names


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="salu")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--instance", default="dut", help="the top's instance in the testbench")
    parser.add_argument("--bank-instance", default=r"^u_bank{bank}$")
    parser.add_argument("--lock", default=r"^u_scheduler\.u_lock_table\.lock_valid\[\d+\]")
    parser.add_argument("--capture", default=r"^u_return_path\.g_capture\[{bank}\]\.captured\[\d+\]")
    parser.add_argument("--write-macro", default=r"\.u_regfile\.u_macro$")
    parser.add_argument("--write-pin", default="wen_in")
    parser.add_argument("--model", action="append", default=[], help="cell models, for pin directions")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlists, args.model)
        if args.top not in netlist.modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        top = netlist.modules[args.top]
        lines = []

        locks = pick(top, args.lock, "lock valid")
        for name in locks:
            if not FLOP.match(top.instances[name][0]):
                raise NetlistError(f"lock valid match {name} is a {top.instances[name][0]}, not a flop")
        print(f"lock valid: {len(locks)} flops, {locks[0]} to {locks[-1]}")
        lines.append(f"localparam int LOCK_PROBES = {len(locks)};")
        lines.append("logic [LOCK_PROBES-1:0] lock_probe;")
        for bit, name in enumerate(locks):
            pin = flop_output(netlist, top.instances[name][0])
            lines.append(f"assign lock_probe[{bit}] = {args.instance}.{escaped(name)}.{pin};")

        captures = []
        writes = []
        for bank in range(args.banks):
            flops = pick(top, args.capture.format(bank=bank), f"bank {bank} capture")
            captures.append(flops)
            instance = pick(top, args.bank_instance.format(bank=bank), f"bank {bank} instance")
            if len(instance) != 1:
                raise NetlistError(f"bank {bank} instance pattern matches {len(instance)} instances")
            cell = top.instances[instance[0]][0]
            if cell not in netlist.modules:
                raise NetlistError(f"{instance[0]} is a {cell}, whose netlist is not given")
            macros = pick(netlist.modules[cell], args.write_macro, "register-file macro")
            for name in macros:
                macro_cell = netlist.modules[cell].instances[name][0]
                if args.write_pin not in netlist.modules[cell].instances[name][1]:
                    raise NetlistError(f"{name} ({macro_cell}) has no pin {args.write_pin}")
            writes.append((instance[0], macros))
            print(f"bank {bank}: {len(flops)} capture flops, {flops[0]} to {flops[-1]}; "
                  f"{len(macros)} {args.write_pin} pins in {instance[0]}")
        if len({len(flops) for flops in captures}) != 1 or len({len(macros) for _, macros in writes}) != 1:
            raise NetlistError("banks differ in their capture or macro counts")

        lines.append(f"localparam int CAPTURE_PROBES = {len(captures[0])};")
        lines.append(f"localparam int WRITE_PROBES = {len(writes[0][1])};")
        lines.append("logic [CAPTURE_PROBES-1:0] capture_probe [BANKS];")
        lines.append("logic [WRITE_PROBES-1:0] write_probe [BANKS];")
        for bank, flops in enumerate(captures):
            for bit, name in enumerate(flops):
                pin = flop_output(netlist, top.instances[name][0])
                lines.append(f"assign capture_probe[{bank}][{bit}] = {args.instance}.{escaped(name)}.{pin};")
        for bank, (instance, macros) in enumerate(writes):
            for bit, name in enumerate(macros):
                lines.append(f"assign write_probe[{bank}][{bit}] = "
                             f"{args.instance}.{escaped(instance)}.{escaped(name)}.{args.write_pin};")
    except NetlistError as error:
        sys.exit(f"FAIL  {error}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
