#!/usr/bin/env python3
# Netlist copy for the equivalence check
import re
import sys

source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3].split(",")

text = open(source).read()

# Drop the bond pads, which carry no logic
text = re.sub(r"^\s*bondpad_70x70 [^;]*;\n", "", text, flags=re.M)

# Replace the scan lockup latches by wires. Only the scan path passes them,
# and scan_en is held at 0 in the check.
def bypass(match):
    data = re.search(r"\.D\(([^()]*)\)", match.group(0)).group(1)
    output = re.search(r"\.Q\(([^()]*)\)", match.group(0)).group(1)
    return f" assign {output} = {data};\n"

text = re.sub(r"^\s*sg13g2_dllrq_1\s+\\?scan_lockup_\S+\s*\(.*?\);\n", bypass, text, flags=re.M | re.S)

# Replace the scan enable's input pad by a wire, so that the held port value
# reaches the scan flops and clock gates through the boxed pad
def pad_wire(match):
    core = re.search(r"\.p2c\(([^()]*)\)", match.group(0)).group(1)
    pad = re.search(r"\.pad\(([^()]*)\)", match.group(0)).group(1)
    return f" assign {core.strip()} = {pad.strip()};\n"

text = re.sub(r"^\s*sg13g2_IOPadIn\s+\\u_pad_scan_en\.u_cell\s*\(.*?\);\n", pad_wire, text, flags=re.M | re.S)

# Drop the pads of the removed outputs, which only the scan check judges
for port in removed:
    pattern = r"^\s*sg13g2_IOPad\w+\s+\\u_pad_" + re.escape(port) + r"\d*\.u_cell\s*\(.*?\);\n"
    text = re.sub(pattern, "", text, flags=re.M | re.S)

# Take the removed outputs off the port list and keep them as wires
header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]
for port in removed:
    header = re.sub(r"\s*\b" + re.escape(port) + r"\b\s*,", "", header)
    header = re.sub(r",\s*\b" + re.escape(port) + r"\b\s*$", "", header)
    output_line = r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;\n"
    wire_line = r"^\s*wire(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
    if re.search(wire_line, body, flags=re.M):
        body = re.sub(output_line, "", body, count=1, flags=re.M)
    else:
        body = re.sub(output_line, r"\1wire\2" + port + ";\n", body, count=1, flags=re.M)

print(f"equivalence_netlist: {source} -> {target}, removed outputs and their pads: {', '.join(removed)}")
open(target, "w").write(header + body)
