import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {top} not found")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, text)
        if count != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, *ports = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(strip(text, top, ports))
