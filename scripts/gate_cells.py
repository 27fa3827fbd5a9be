#!/usr/bin/env python3
"""Write the cell models that gate-level runs of the given netlists need.

The kit has behavioural models of its RVT cells only, so an LVT or SLVT cell
is written from the RVT model of the same function under its own name.
"""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


def used_cells(netlists):
    cells = {}
    defined = set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        defined.update(MODULE.findall(text))
        for match in INSTANCE.finditer(text):
            if match.group(1) in KEYWORDS:
                continue
            empty = text[match.end():match.end() + 4].lstrip().startswith(")")
            cells.setdefault(match.group(1), empty)
    return {name: empty for name, empty in cells.items() if name not in defined}


def kit_blocks(model_dir):
    modules = {}
    primitives = []
    seen = set()
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            if match.group(1) not in seen:
                seen.add(match.group(1))
                primitives.append(match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--model", action="append", default=[], help="project model files")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    provided = set()
    for path in args.model:
        provided.update(MODULE.findall(pathlib.Path(path).read_text()))

    modules, primitives = kit_blocks(args.kit)
    if not modules:
        sys.exit(f"gate_cells: no RVT models in {args.kit}")

    written = []
    missing = []
    for name, empty in sorted(used_cells(args.netlists).items()):
        if name in provided:
            continue
        cell = CELL.match(name)
        if cell and cell.group(1) in modules:
            body = modules[cell.group(1)]
            written.append(body.replace(f"{cell.group(1)}_ASAP7_75t_R", name, 1))
        elif PHYSICAL.match(name) and empty:
            written.append(f"module {name};\nendmodule")
        else:
            missing.append(name)
    if missing:
        sys.exit("gate_cells: no model for " + " ".join(missing))

    with open(args.out, "w") as handle:
        handle.write(f"// written from the models in {args.kit}\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for block in primitives:
            handle.write(block + "\n\n")
        for block in written:
            handle.write("`celldefine\n" + block + "\n`endcelldefine\n\n")
    print(f"gate_cells: {len(written)} cell models in {args.out}")


if __name__ == "__main__":
    main()
