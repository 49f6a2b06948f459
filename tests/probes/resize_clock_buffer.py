#!/usr/bin/env python3
# ============================================================================
# resize_clock_buffer.py : the decoder's leaf clock buffer sized down in a DEF
# ============================================================================

import re
import sys

path, register = sys.argv[1], sys.argv[2]
with open(path) as handle:
    text = handle.read()

# The leaf net on the register's clock pin, and the buffer that drives it
nets = text[text.index("\nNETS"):text.index("END NETS")]
leaf = None
for statement in nets.split(";"):
    head = statement.strip().split("\n")[0]
    if re.search(r"\( " + re.escape(register) + r"\S* CLK \)", statement):
        leaf = head.split()[1]
        driver = re.search(r"\( (clkbuf\S+) Y \)", statement)
        break
if leaf is None or driver is None:
    sys.exit(f"resize_clock_buffer: no clock leaf with a buffer at {register}")
name = driver.group(1)
pattern = re.compile(r"^(\s*- " + re.escape(name) + r" )(BUF\S+)( )", re.MULTILINE)
found = pattern.search(text)
if not found:
    sys.exit(f"resize_clock_buffer: no component {name}")
smaller = "BUFx2_ASAP7_75t_L"
text = text[:found.start()] + found.group(1) + smaller + found.group(3) + text[found.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"resize_clock_buffer: {name} on {leaf} from {found.group(2)} to {smaller}")
