#==============================================================================
# power_by_unit.py
# Sign-off power table summed by unit and class
#==============================================================================

import collections
import sys

units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])

with open(sys.argv[1]) as table:
    header = table.readline().split()
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit("unexpected header: %s" % header)
    for line in table:
        instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        figures = [float(internal), float(switching), float(leakage)]
        unit = instance.split("/")[0] if "/" in instance and not instance.startswith("clkbuf") else "(top level)"
        if cell.startswith("fakeram"):
            kind = "SRAMs at Liberty"
        elif cell.startswith(("SDFH", "DFF", "ICG")):
            kind = "flip-flops and clock gates"
        elif instance.startswith(("clkbuf", "delaybuf", "clkload", "sram_clock_buffer")) or "/clkbuf" in instance:
            kind = "clock tree buffers"
        elif instance.split("/")[-1].startswith("hold"):
            kind = "hold buffers"
        else:
            kind = "combinational"
        for table_row in (units[unit], classes[kind]):
            table_row[0] += 1
            for index, value in enumerate(figures):
                table_row[index + 1] += value * 1e3

for title, rows in (("Class", classes), ("Unit", units)):
    print("%-32s %8s %10s %10s %10s %10s" % (title, "cells", "internal", "switching", "leakage", "total"))
    for name, (count, internal, switching, leakage) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
        print("%-32s %8d %10.3f %10.3f %10.3f %10.3f" % (name, count, internal, switching, leakage, internal + switching + leakage))
    print()
