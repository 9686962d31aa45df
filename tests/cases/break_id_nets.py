#!/usr/bin/env python3
"""Give the first IDCODE bit net of a routed DEF an M4 segment, as a revision that left M1 to M3 would."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
nets = re.search(r"^NETS \d+ ;", text, re.M).end()
match = re.compile(r"^(\s*- \S+ \( u_tap\.g_\w+\\\[\d+\\\]\.u_bit\.u_\w+ [HL] \) \( .*?\+ ROUTED M\d \( (\d+) (\d+) \))",
                   re.M | re.S).search(text, nets)
if not match:
    raise SystemExit("no routed IDCODE bit net found")
x, y = int(match.group(2)), int(match.group(3))
segment = "\n      NEW M4 ( %d %d ) ( %d * )" % (x, y, x + 1080)
target.write_text(text[:match.end()] + segment + text[match.end():])
print("M4 segment added after %s" % match.group(1).split()[1])
