"""Takes output ports off a module of a structural netlist, in place: each becomes a wire of the same width."""

import re
import sys


def drop(text, module, names):
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: module {module} not found")
    end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():end].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit(f"drop_ports: {module} lacks one of {', '.join(names)}")
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {name} in {module}")
    return text[:start.end()] + ", ".join(kept) + body + text[body_end:]


if __name__ == "__main__":
    module, names, path = sys.argv[1], sys.argv[2].split(","), sys.argv[3]
    with open(path) as netlist:
        text = netlist.read()
    with open(path, "w") as netlist:
        netlist.write(drop(text, module, names))
