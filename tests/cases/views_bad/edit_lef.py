#!/usr/bin/env python3
# ==============================================================================
# edit_lef.py: LEF abstract with a lost port and revision B's height
# ==============================================================================

import re
import sys
from pathlib import Path

LOST_PORT = "bl_last"
STRIP_UM  = 8.64

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

text, pins = re.subn(rf"^\s*PIN {LOST_PORT}\n.*?^\s*END {LOST_PORT}\n", "", text, flags=re.S | re.M)


def shorter(match):
    return f"SIZE {match.group(1)} BY {float(match.group(2)) - STRIP_UM:.4f} ;"


text, sizes = re.subn(r"SIZE (\S+) BY (\S+) ;", shorter, text)
if pins != 1 or sizes != 1:
    sys.exit(f"edit_lef.py: {pins} PIN {LOST_PORT} blocks and {sizes} SIZE lines in {source}, expected one each")
Path(target).write_text(text)
