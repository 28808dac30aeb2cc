# Flop delays for Icarus

import re
import sys

netlist, sdf = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\S+)\s*\((.*?)\);", re.M | re.S)

# Give every flop output 0.1 ns after its clock
count = 0
with open(sdf, "w") as out:
    out.write('(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n')
    for cell, name, pins in instance.findall(open(netlist).read()):
        outputs = [pin for pin in ("Q", "Q_N") if re.search(rf"\.{pin}\s*\(", pins)]
        paths = " ".join(f"(IOPATH CLK {pin} (0.1) (0.1))" for pin in outputs)
        out.write(f'(CELL (CELLTYPE "{cell}") (INSTANCE {name}) (DELAY (ABSOLUTE {paths})))\n')
        count += 1
    out.write(")\n")
print(f"reset_xcheck: {count} flops get 0.1 ns from clock to output")
