# ----------------------------------------------------------------------------
# views_wrapper.py
# Chip-level wrapper around a block's timing model
# ----------------------------------------------------------------------------

import re
import sys

model, cell, wrapper, output = sys.argv[1:5]

with open(model) as handle:
    text = handle.read()

# Ports in Liberty order, buses by their bit range
ports = {}
for name, direction in re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if bit:
        base, index = bit.group(1), int(bit.group(2))
        low, high, _ = ports.get(base, (index, index, direction))
        ports[base] = (min(low, index), max(high, index), direction)
    else:
        ports[name] = (None, None, direction)
if not ports:
    sys.exit(f"no pins in {model}")

lines = [f"module {wrapper} ({', '.join(ports)});"]
for name, (low, high, direction) in ports.items():
    bits = f"[{high}:{low}] " if low is not None else ""
    lines.append(f"  {direction} {bits}{name};")
lines.append("")
connections = ",\n    ".join(f".{name}({name})" for name in ports)
lines.append(f"  {cell} u_block (\n    {connections}\n  );")
lines.append("endmodule")

with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
