#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in head.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[:head.start(1)] + kept + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
if count != 1:
    sys.exit(f"{source}: {count} declarations of output {port}")
open(target, "w").write(text)
