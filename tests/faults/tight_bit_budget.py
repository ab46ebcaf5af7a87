#!/usr/bin/env python3
"""deliberate test bug: kv_core's budget table with one bit's own max budget cut to 1 ps.

usage: tight_bit_budget.py TABLE OUT BIT (OUT may be TABLE itself)
The bit must have a row of its own (a bus whose bits lie far apart), so that only a lookup that takes the bit's
own row before its bus's finds the cut budget.
"""
import sys

if len(sys.argv) != 4:
    sys.exit("usage: tight_bit_budget.py TABLE OUT BIT")
table, out, bit = sys.argv[1:]
lines = open(table).read().splitlines()
hits = [i for i, line in enumerate(lines) if line.split(",")[0] == bit]
if len(hits) != 1:
    sys.exit(f"{table}: {len(hits)} rows for {bit}, expected one of its own")
fields = lines[hits[0]].split(",")
fields[2] = "1"
lines[hits[0]] = ",".join(fields)
with open(out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{out}: {bit} max budget cut to 1 ps")
