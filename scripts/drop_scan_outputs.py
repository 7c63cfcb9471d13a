"""Copies a flat netlist with the scan outputs turned into inner wires, for a comparison without scan."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body)
if count != 1:
    sys.exit(f"{source}: no declaration of the scan outputs")
open(target, "w").write(header + ";" + body)
