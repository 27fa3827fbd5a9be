import argparse
import re
import sys


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def lef_pins(path, macro):
    text = open(path).read()
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index(f"END {macro}", start.end())]
    return {name for name in re.findall(r"^\s*PIN (\S+)", body, re.M)
            if name not in ("VDD", "VSS")}


def liberty_pins(path, library, cell):
    text = open(path).read()
    if not re.search(rf"^library \({re.escape(library)}\)", text, re.M):
        return None, f"no library {library}"
    cells = re.findall(r'^\s*cell\s*\("?([^")]+)"?\)', text, re.M)
    if cells != [cell]:
        return None, f"cells {cells}, not {cell} alone"
    return set(re.findall(r'^\s*pin\s*\("([^"]+)"\)', text, re.M)), ""


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE")
arguments = parser.parse_args()

failures = 0


def verdict(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    failures += not ok


def compare(name, found, reference):
    if found is None:
        verdict(False, name, "not found")
        return
    extra = sorted(found - reference)
    missing = sorted(reference - found)
    verdict(not extra and not missing, name,
            f"{len(found)} pins, {len(extra)} not in the netlist {extra[:4]}, {len(missing)} missing {missing[:4]}")


ports = netlist_ports(arguments.netlist, arguments.design)
if not ports:
    print(f"FAIL  {arguments.design} netlist: no module {arguments.design} with ports in '{arguments.netlist}'")
    sys.exit(1)
print(f"INFO  {arguments.design} netlist: {len(ports)} port bits")
compare(f"{arguments.design} abstract", lef_pins(arguments.lef, arguments.design), ports)
for item in arguments.liberty:
    corner, path = item.split("=", 1)
    pins, problem = liberty_pins(path, f"{arguments.design}_{corner}", arguments.design)
    if pins is None:
        verdict(False, f"{arguments.design} {corner} view", f"{problem} in '{path}'")
        continue
    compare(f"{arguments.design} {corner} view", pins, ports)

print(f"{arguments.design} views: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
