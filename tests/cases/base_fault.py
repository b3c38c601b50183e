#!/usr/bin/env python3
"""Base check fault: one byte of a built view changed"""

import sys
from pathlib import Path

path = Path(sys.argv[1])
data = bytearray(path.read_bytes())
position = len(data) // 2
data[position] = data[position] ^ 0x01
path.write_bytes(bytes(data))
print(f"base_fault: byte {position} of {path} changed")
