import re
import sys
from collections import defaultdict

# cells by unit from yosys 'stat' output, module names carrying their instance path
counts = defaultdict(int)
module = None
for line in open(sys.argv[1]):
    if line.startswith("=== design hierarchy"):
        break
    match = re.match(r"^=== (\S+) ===", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
    if match and module:
        path = module.split("$", 1)[1] if "$" in module else module
        parts = path.split(".")
        unit = ".".join(parts[1:3]) if len(parts) > 2 and parts[1] in ("u_front", "u_notch") else ".".join(parts[1:2]) or "top"
        counts[unit or "top"] += int(match.group(1))
        module = None
total = sum(counts.values())
if not counts:
    sys.exit("no module statistics found")
for unit in sorted(counts):
    print(f"{unit:32s} {counts[unit]:8d}")
print(f"{'total':32s} {total:8d}")
