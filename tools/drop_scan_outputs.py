"""Copy a netlist without its scan_out port, for the equivalence check against the RTL."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, declarations = re.subn(r"^\s*output\s+\[7:0\]\s+scan_out;", " wire [7:0] scan_out;", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit(f"{source}: no scan_out port to remove")
open(target, "w").write(text)
