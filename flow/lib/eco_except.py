#!/usr/bin/env python3
"""Usage: eco_except.py CONFIG REMOVED CONES (rewrites the ECO exceptions of CONFIG)"""
import re
import sys

config, removed_list, cones = sys.argv[1:4]
begin = "# ECO EXCEPTIONS: written by flow/lib/eco_except.py from build/eco/removed.txt and build/eco/cones.txt"
end = "# END OF ECO EXCEPTIONS"

removed = [name.strip() for name in open(removed_list) if name.strip()]
registers = []
for line in open(cones):
    words = line.split()
    if words and words[0] == "register":
        registers.append(words[3])
if not removed or not registers:
    sys.exit("eco_except.py: an empty list of removed cells or new registers")

lines = [begin, "except = ["]
lines.append("  # registers that the patched RTL adds, each a new sink of the clock tree")
lines += [f'  "{name}",' for name in sorted(registers)]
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
print(f"eco_except.py: {len(registers)} registers and {len(removed)} removed cells")
