#!/usr/bin/env python3
# Deliberate netlist fault: a control output flop with its data input left open
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a partition netlist with the data input of one flop left open")
parser.add_argument("source", help="final netlist of tsched_part")
parser.add_argument("target", help="file for the damaged copy")
parser.add_argument("--register", default="dep_valid", help="register whose flop loses its data input")
arguments = parser.parse_args()

# Find the register's one flop, named by synthesis after the register
text = open(arguments.source).read()
flop = re.compile(r"^(\s*SDF\w+\s+\\" + re.escape(arguments.register) + r"\$\S*\s+\(.*?\);)",
                  re.MULTILINE | re.DOTALL)
found = flop.findall(text)
if len(found) != 1:
    sys.exit(f"damage_netlist: expected one flop of {arguments.register} in {arguments.source}, found {len(found)}")

# Leave its D pin open, so that the flop never leaves the unknown state
instance = found[0]
damaged, count = re.subn(r"\.D\([^()]*\)", ".D()", instance)
if count != 1:
    sys.exit(f"damage_netlist: the flop of {arguments.register} has {count} D pins")
open(arguments.target, "w").write(text.replace(instance, damaged))
print(f"damage_netlist: {arguments.target} leaves the D pin of {arguments.register} open")
