"""Takes output ports off the top module of a structural Verilog netlist.

    python3 tools/eq_drop_ports.py TOP PORT.. < netlist.v > copy.v

Each named port leaves the top's port list, and its output declaration becomes
a wire, so the nets and the cells that drive them stay. eqcheck then compares
the copy with a reference from which 'gatesyn ref --remove-port' took the same
ports (the scan outputs, which the RTL ties low and the layout flow stitches).
"""
import re
import sys


def drop_ports(text, top, ports):
    head = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not head:
        sys.exit(f"eq_drop_ports: no module {top}")
    end = text.find("endmodule", head.end())
    names = [name.strip() for name in head.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eq_drop_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[head.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        if not declaration.search(body):
            sys.exit(f"eq_drop_ports: no output declaration of {port} on its own line")
        replacement = "" if wire.search(body) else r"\1wire\2%s;" % port
        body = declaration.sub(replacement, body, count=1)
    start = text[:head.start(2)] + kept + text[head.end(2):head.end()]
    return start + body + text[end:]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1], sys.argv[2:]))


if __name__ == "__main__":
    main()
