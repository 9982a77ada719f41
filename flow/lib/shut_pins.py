#!/usr/bin/env python3
# ============================================================================
# shut_pins.py : spares whose pins the router found shut in
# ============================================================================

import os
import re
import sys

text = open(sys.argv[1]).read()
renamed = {}
listing = os.path.join(os.path.dirname(sys.argv[1]), "renamed.txt")
if os.path.exists(listing):
    for line in open(listing):
        if line.split():
            spare, register = line.split()
            renamed[register] = spare
pins = [(renamed.get(instance.replace("\\", ""), instance), pin)
        for instance, pin in re.findall(r"No access point for (\S+)/(\w+)", text)]
if not pins:
    sys.exit(f"{sys.argv[1]}: the router failed, but not for want of pin access")
others = sorted({instance for instance, _ in pins if not instance.startswith("spare_")})
if others:
    sys.exit(f"pins of cells that are no spares are shut in: {' '.join(others)}")
for instance in sorted({instance for instance, _ in pins}):
    print(instance)
