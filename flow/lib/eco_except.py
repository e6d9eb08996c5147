#!/usr/bin/env python3
"""Usage: eco_except.py CONFIG ECO_DIR (rewrites the ECO exceptions of CONFIG from ECO_DIR's
removed.txt, cones.txt and, where the ECO put flops on the scan chains, scan_report.txt)"""
import os
import re
import sys

config, eco_dir = sys.argv[1:3]
removed_list = os.path.join(eco_dir, "removed.txt")
cones = os.path.join(eco_dir, "cones.txt")
scan_report = os.path.join(eco_dir, "scan_report.txt")
begin = f"# ECO EXCEPTIONS: written by flow/lib/eco_except.py from {removed_list} and {cones}"
end = "# END OF ECO EXCEPTIONS"

removed = [name.strip() for name in open(removed_list) if name.strip()]
registers = []
for line in open(cones):
    words = line.split()
    if words and words[0] == "register":
        registers.append(words[3])
if not removed or not registers:
    sys.exit("eco_except.py: an empty list of removed cells or new registers")

# Flops of the start layout that the scan step swapped for their scan twins and that the
# legaliser moved; a twin in its flop's place is no change of placement
swapped = []
if os.path.exists(scan_report):
    rows = [line.split(" | ") for line in open(scan_report) if " | " in line]
    if not rows or rows[0][0] != "flop":
        sys.exit(f"eco_except.py: {scan_report} has no table of flops")
    for row in rows[1:]:
        if len(row) != 12:
            sys.exit(f"eco_except.py: unparsed line in {scan_report}: {' | '.join(row)}")
        moved = row[7].strip()
        if row[1] != row[2] and row[0] not in registers and moved not in ("-", "0.00"):
            swapped.append(row[0])

lines = [begin, "except = ["]
lines.append("  # registers that the patched RTL adds, each a new sink of the clock tree")
lines += [f'  "{name}",' for name in sorted(registers)]
if swapped:
    lines.append("  # flops of the start layout swapped for scan twins, stitched into a chain and moved")
    lines += [f'  "{name}",' for name in sorted(swapped)]
leaves_list = os.path.join(eco_dir, "leaves.txt")
if os.path.exists(leaves_list):
    leaves = [line.split()[0] for line in open(leaves_list) if line.strip()]
    lines.append("  # clock leaf buffers that the new registers joined, sized up and legalised")
    lines += [f'  "{name}",' for name in sorted(leaves)]
lines.append("  # cells whose loads the patch took away, removed with the dead logic")
lines += [f'  "{name.replace(chr(92), "")}",' for name in sorted(removed)]
lines.append("]")
lines.append(end)

text = open(config).read()
pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
if pattern.search(text):
    text = pattern.sub(lambda match: "\n".join(lines), text)
elif "[frozen]" in text:
    text = text.rstrip("\n") + "\n" + "\n".join(lines) + "\n"
else:
    sys.exit(f"eco_except.py: {config} has no [frozen] table")
open(config, "w").write(text)
print(f"eco_except.py: {len(registers)} registers, {len(swapped)} swapped flops and {len(removed)} removed cells")
