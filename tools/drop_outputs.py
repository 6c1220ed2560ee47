import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_outputs: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST OUTPUT TOP PORT...")
    source, target, top_name, *port_names = sys.argv[1:]
    with open(source) as handle:
        netlist = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(netlist, top_name, port_names))
