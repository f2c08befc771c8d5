#!/usr/bin/env python3
# ==============================================================
# detach_scan_enable.py
# Bad input: one receive FIFO read register off scan_en
# ==============================================================
"""Copies a netlist with the SE pin of u_rx_fifo.out_data_q[0] moved to
scan_in[0].

    detach_scan_enable.py NETLIST.v OUT.v
"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^\s*SDFH\w+\s+\\u_rx_fifo\.out_data_q\[0\]\S*\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"{sys.argv[1]}: no read register u_rx_fifo.out_data_q[0]")
body, count = re.subn(r"\.SE\([^)]*\)", ".SE(scan_in[0])", match.group(1))
if count != 1:
    sys.exit(f"{sys.argv[1]}: u_rx_fifo.out_data_q[0] has no single SE pin")
with open(sys.argv[2], "w") as handle:
    handle.write(text[:match.start(1)] + body + text[match.end(1):])
