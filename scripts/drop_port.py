#!/usr/bin/env python3
"""Turn a port of a netlist's top module into an internal wire."""
import re
import sys


def drop_port(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {module} has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py MODULE PORT IN OUT")
    module, port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, module, port))
