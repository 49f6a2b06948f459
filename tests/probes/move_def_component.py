#!/usr/bin/env python3
# ============================================================================
# move_def_component.py : one placed component of a DEF one site east
# ============================================================================

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
found = re.search(r"^( *- (\S+) \S+ .*\+ PLACED \( )(\d+)( \d+ \) \S+ ;)$", text, re.MULTILINE)
if not found:
    sys.exit(f"move_def_component: no placed component in {path}")
moved = int(found.group(3)) + 54
text = text[:found.start()] + f"{found.group(1)}{moved}{found.group(4)}" + text[found.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"move_def_component: {found.group(2)} from x {found.group(3)} to {moved}")
