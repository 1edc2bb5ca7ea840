#!/usr/bin/env python3
"""Clock pin driven by a slow cell."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("instance", help="instance name as the netlist writes it, escaped names without the space")
parser.add_argument("--pin", default="CLK")
parser.add_argument("--cell", default="HB1xp67_ASAP7_75t_R")
arguments = parser.parse_args()

text = open(arguments.input).read()
statements = text.split(";")

# Find the net on the instance's clock pin
heading = re.compile(r"^\s*\S+\s+" + re.escape(arguments.instance) + r"\s*\(")
connection = re.compile(r"\." + re.escape(arguments.pin) + r"\(\s*([^()\s]+)\s*\)")
net = None
for statement in statements:
    if heading.match(statement):
        match = connection.search(statement)
        if match:
            net = match.group(1)
        break
if net is None:
    sys.exit(f"slow_clock_driver: no pin {arguments.pin} on an instance {arguments.instance}")

# Give the buffer that drives the net the slow cell, which has the same pins
driver = re.compile(r"^(\s*)(BUF\S+|CKINV\S+|INV\S+)(\s+\S+\s*\(.*\.Y\(\s*" + re.escape(net) + r"\s*\))", re.S)
for index, statement in enumerate(statements):
    match = driver.match(statement)
    if match:
        statements[index] = driver.sub(lambda found: found.group(1) + arguments.cell + found.group(3), statement)
        open(arguments.output, "w").write(";".join(statements))
        print(f"slow_clock_driver: {match.group(2)} driving {net} now {arguments.cell}")
        sys.exit(0)
sys.exit(f"slow_clock_driver: no buffer drives {net}, the net on {arguments.instance}/{arguments.pin}")
