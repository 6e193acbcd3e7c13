# ============================================================
# drop_outputs.py : turn netlist output ports into wires
# ============================================================
"""Copy a flat Verilog netlist with the named outputs of its top made plain wires.

Usage: drop_outputs.py TOP IN.v OUT.v PORT [PORT ..]
"""

import re
import sys


def main():
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not header or header.group(1).strip().lstrip("\\") != top:
        sys.exit(f"drop_outputs: module {top} not found first in {source}")

    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, found = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", text, count=1)
        if not found:
            sys.exit(f"drop_outputs: no output declaration of {port} in {source}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
