"""Delay the tone beat flags of one partition by a register in the top netlist"""

import os
import re
import sys

source, target, band = sys.argv[1], sys.argv[2], sys.argv[3]
band_level = os.environ.get("BAND_LEVEL", "feq_band")
top_level = os.environ.get("TOP_LEVEL", "kowmung_feq")
text = open(source).read()
start = text.index(f"{band_level} u_band{band} (")
end = text.index(";", start)
instance = text[start:end]
wires = []
delays = []
for pin in ("tone_valid", "tone_lead"):
    match = re.search(r"\.%s\(([^()]*)\)" % pin, instance)
    if not match:
        sys.exit(f"u_band{band} has no {pin} connection in {source}")
    net = match.group(1).strip()
    late = f"late_{pin}_{band}"
    instance = instance.replace(match.group(0), f".{pin}({late})")
    wires.append(f" wire {late};\n")
    delays.append(f" sg13g2_dfrbpq_1 late_{pin}_register_{band} (.CLK(clk), .D({net} ), .RESET_B(rst_n), .Q({late}));\n")
text = text[:start] + instance + text[end:]
at = text.rindex("endmodule")
text = text[:at] + "".join(delays) + text[at:]
header = text.index(");", text.index(f"module {top_level}")) + 3
text = text[:header] + "".join(wires) + text[header:]
open(target, "w").write(text)
print(f"u_band{band} takes tone_valid and tone_lead one cycle late")
