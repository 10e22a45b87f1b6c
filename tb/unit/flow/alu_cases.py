#!/usr/bin/env python3
"""Sums and compares for the carry-chain map proof"""
import sys

OPERATIONS = [
    "a + b",
    "a - b",
    "a + b + 1'b1",
    "a - b - 1'b1",
    "{a < b}",
    "{a >= b}",
    "{$signed(a) < $signed(b)}",
    "sel ? a + b : a - b",
    "a + {b, 1'b1}",
    "a - 1'b1",
]
WIDTHS = [5, 6, 7, 8, 9, 12, 13]

# Write one module per width and operation
index = 0
with open(sys.argv[1], "w") as out:
    for width in WIDTHS:
        for operation in OPERATIONS:
            out.write(f"module case{index}(input [{width - 1}:0] a, input [{width - 2}:0] b,"
                      f" input sel, output [{width}:0] y);\n")
            out.write(f"  assign y = {operation};\nendmodule\n")
            index += 1
print(index)
