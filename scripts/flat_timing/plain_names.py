"""Partition names without slashes."""

import re
import sys

# A flat partition keeps its module paths in escaped names such as g_slice[0].u_slice/_06040_.
# read_spef -path splits such a name at the slash and finds no net, so the slash becomes a dot in
# the partition's netlist and SPEF alike.
source, target = sys.argv[1], sys.argv[2]
escaped = re.compile(r"\\\S+")
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        if source.endswith(".spef"):
            if not line.startswith("*DIVIDER"):
                line = line.replace("\\/", ".").replace("/", ".")
        else:
            line = escaped.sub(lambda match: match.group(0).replace("/", "."), line)
        outfile.write(line)
