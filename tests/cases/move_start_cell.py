#!/usr/bin/env python3
"""Move one cell of a start layout by a site in an ECO's final DEF: the first placed logic cell of the start."""
import re
import sys

start, final = sys.argv[1], sys.argv[2]
site = 54
name = None
for line in open(start):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)", line)
    if match and not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", match.group(2)):
        name = match.group(1)
        break
if name is None:
    sys.exit("no placed logic cell in %s" % start)

text = open(final).read()
pattern = re.compile(r"(-\s+%s\s+\S+\s+\+\s+PLACED\s+\(\s+)(\d+)(\s+\d+\s+\))" % re.escape(name))
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + site) + m.group(3), text, count=1)
if count != 1:
    sys.exit("%s is not a placed cell of %s" % (name, final))
open(final, "w").write(text)
print("moved %s by %d nm" % (name, site))
