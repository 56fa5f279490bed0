#!/usr/bin/env python3
"""Cut a VCD at its $dumpoff, so that its last time is the window's end."""
import sys

source, target = sys.argv[1], sys.argv[2]
cut = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("$dumpoff"):
            cut = True
            break
        writer.write(line)
if not cut:
    sys.exit(f"vcd_window: {source} has no $dumpoff")
print(f"vcd_window: {target} ends at the window's end")
