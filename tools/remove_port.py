# ---------------------------------------------------------------------------
# remove_port.py  Turns a top port of a netlist into a wire
# ---------------------------------------------------------------------------

import re
import sys


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output {port} in {path}")
    sys.stdout.write(text)


main()
