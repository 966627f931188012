#!/usr/bin/env python3
# Register without reset case

import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    lines = handle.readlines()

# Drop the register's assignment from the first reset branch that has one
in_reset = False
for number, line in enumerate(lines):
    if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)", line):
        in_reset = True
    elif in_reset and re.search(r"\bend\s+else\b", line):
        in_reset = False
    elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
        print(f"drop_reset: {source}:{number + 1}: removed '{line.strip()}'")
        del lines[number]
        break
else:
    sys.exit(f"drop_reset: no reset of {register} in {source}")

with open(target, "w") as handle:
    handle.writelines(lines)
