#!/usr/bin/env python3
import re
import sys

# Copies a flat netlist with the named ports turned into plain wires, for a
# check against a reference that lacks them.
names = set(sys.argv[1:])
text = sys.stdin.read()
header, body = text.split(");", 1)
module, ports = header.split("(", 1)
kept = [port for port in (part.strip() for part in ports.split(",")) if port and port not in names]
body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+(\w+)\s*;", lambda match: match.group(0) if match.group(3) not in names
              else f"{match.group(1)}wire{match.group(2) or ''} {match.group(3)};", body, flags=re.M)
sys.stdout.write(f"{module}({', '.join(kept)});{body}")
