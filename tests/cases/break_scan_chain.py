#!/usr/bin/env python3
# Broken scan chain case

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the scan input of the middle scan flop low, which cuts its chain there
links = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not links:
    sys.exit(f"break_scan_chain: no SI pin in {source}")
link = links[len(links) // 2]
owner = re.findall(r"\n\s*\w+\s+(\\\S+|\w+)\s*\(", text[:link.start()])[-1]
print(f"break_scan_chain: SI of {owner} tied low instead of {link.group(1).strip()}")
with open(target, "w") as handle:
    handle.write(text[:link.start()] + ".SI(1'b0)" + text[link.end():])
