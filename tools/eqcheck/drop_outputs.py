# Output port removal for a netlist copy

import re
import sys


def drop_outputs(text, module, ports):
    # Find the module
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(module), text)
    if start is None:
        sys.exit("drop_outputs.py: module %s not found" % module)
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:end]

    # Take the ports off the header
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit("drop_outputs.py: %s is not a port of %s" % (port, module))
    kept = [name for name in names if name not in ports]
    header = ", ".join(kept)

    # Turn their declarations into wires
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit("drop_outputs.py: no single output declaration of %s in %s" % (port, module))
    return text[:start.end()] + header + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST OUTPUT MODULE PORT..")
    source, target, module = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    text = drop_outputs(text, module, ports)
    with open(target, "w") as handle:
        handle.write(text)
    print("drop_outputs.py: took %s off %s in %s" % (" ".join(ports), module, target))


if __name__ == "__main__":
    main()
