#!/usr/bin/env python3
"""Copy of a netlist with the scan outputs made inner wires, for eqcheck (the reference drops them)."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = re.sub(rf"(module\s+\w+\s*\()([^;]*);", lambda m: m.group(1) + re.sub(rf",\s*{port}\b|\b{port}\s*,", "", m.group(2)) + ";", text, count=1, flags=re.S)
    text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1, flags=re.M)
open(target, "w").write(text)
