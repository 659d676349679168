#!/usr/bin/env python3
"""Print RSQRT_TABLE as SystemVerilog case items: rsqrt_table.py [target]."""

import sys

from cpe_model import rsqrt_case_items

print(rsqrt_case_items(sys.argv[1] if len(sys.argv) > 1 else "r0"))
