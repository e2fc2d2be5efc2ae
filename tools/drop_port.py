#!/usr/bin/env python3
import re
import sys

# Turns one output port of a flat structural netlist into a wire, as the equivalence checker's
# reference drops it with --remove-port.
name = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if name not in ports:
    sys.exit(f"the netlist has no port {name}")
ports.remove(name)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(name)}\s*;", rf"\1wire\2 {name};",
                      text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {name}")
sys.stdout.write(text)
