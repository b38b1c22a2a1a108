#!/usr/bin/env python3
# Netlist copy for the equivalence check
import re
import sys

source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3].split(",")

text = open(source).read()

# Drop the bond pads, which carry no logic
text = re.sub(r"^\s*bondpad_70x70 [^;]*;\n", "", text, flags=re.M)

# Take the removed outputs off the port list and keep them as wires
header_end = text.index(");")
header = text[:header_end]
for port in removed:
    header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,", "", header)
    header = re.sub(r",\s*\b" + re.escape(port) + r"\b\s*$", "", header)
    text_body = text[header_end:]
    text_body = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                       r"\1wire\2" + port + ";", text_body, count=1, flags=re.M)
    text = header + text_body
    header_end = len(header)

print(f"equivalence_netlist: {source} -> {target}, removed outputs {', '.join(removed)}")
open(target, "w").write(text)
