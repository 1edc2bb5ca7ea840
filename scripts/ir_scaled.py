# Static drop of both levels at 1.25 times the workload

import math
import os
import re
import sys

tile = os.environ.get("TILE", "ring_tile")
top = os.environ.get("TOP", "pequin_rms")
tile_ir = os.environ.get("TILE_IR", f"build/signoff/{tile}/ir")
top_ir = os.environ.get("TOP_IR", f"build/signoff/{top}/ir")
report = os.environ.get("REPORT", "build/checks/ir_scaled.txt")
factor = float(os.environ.get("FACTOR", "1.25"))
limit_pct = float(os.environ.get("LIMIT_PCT", "3.0"))
shares_pct = {tile: float(os.environ.get("TILE_SHARE_PCT", "0.4")), top: float(os.environ.get("TOP_SHARE_PCT", "2.0"))}
tile_instance = re.compile(os.environ.get("TILE_INSTANCE", r"u_tile_[0-9]+"))
tile_copies = int(os.environ.get("TILE_COPIES", "8"))
header = "Instance,Terminal,Layer,X location,Y location,Voltage"
lines = []


class CannotRun(Exception):
    pass


def say(text):
    lines.append(f"ir_scaled: {text}")
    print(lines[-1], flush=True)


# Read the supply and the worst drop from the solver's summary of one rail
def read_summary(folder, net):
    path = f"{folder}/{net}.log"
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.fullmatch(r"(Supply voltage|Worstcase IR drop)\s*:\s*(\S+) V", line.strip())
            if match:
                figures[match[1]] = float(match[2])
    for name in ("Supply voltage", "Worstcase IR drop"):
        if name not in figures:
            raise CannotRun(f"no '{name}' line in {path}")
    return figures["Supply voltage"], figures["Worstcase IR drop"]


# Read one rail's node list, keeping the worst node and the nodes of the tile copies
# Instance names can hold commas, so each line is split from the right.
def read_nodes(folder, net, supply, tiles):
    path = f"{folder}/{net}.voltage.csv"
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    say(f"reading {path}")
    worst = None
    tile_nodes = {}
    count = 0
    with open(path) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            raise CannotRun(f"unparsed header in {path}: {first[:80]!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or fields[1] != net or not fields[0]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"unparsed line {number} of {path}: {line.strip()[:80]!r}")
            drop = supply - volts if net == "VDD" else volts
            node = (drop, fields[0], x, y)
            if worst is None or drop > worst[0]:
                worst = node
            if tiles and tile_instance.fullmatch(fields[0]):
                tile_nodes[fields[0]] = node
            count += 1
    if count == 0:
        raise CannotRun(f"no nodes in {path}")
    return worst, tile_nodes, count


# Read one level, holding its node list to the solver's own worst figure
def read_level(name, folder, tiles):
    supply, _ = read_summary(folder, "VDD")
    if supply <= 0:
        raise CannotRun(f"supply of {supply} V in {folder}/VDD.log")
    level = {"supply": supply}
    for net in ("VDD", "VSS"):
        _, solver_worst = read_summary(folder, net)
        worst, tile_nodes, count = read_nodes(folder, net, supply, tiles)

        # The summary prints three digits, so the node list may fall short of it by half a unit in the last.
        if worst[0] < solver_worst * (1 - 0.005) - 1e-9:
            raise CannotRun(f"{net} node list of {name} ends at {worst[0] * 1e3:.3f} mV, short of the solver's "
                            f"{solver_worst * 1e3:.3f} mV ({folder}/{net}.log)")
        level[net] = (worst, tile_nodes, count)
    return level


def millivolts(drop):
    return f"{drop * 1e3:.2f} mV"


def percent(drop, supply):
    return f"{100 * drop / supply:.2f}%"


try:
    tile_level = read_level(tile, tile_ir, False)
    top_level = read_level(top, top_ir, True)
    supply = top_level["supply"]
    if abs(tile_level["supply"] - supply) > 1e-6:
        raise CannotRun(f"supplies differ: {tile_level['supply']} V in {tile_ir}, {supply} V in {top_ir}")
    for net in ("VDD", "VSS"):
        found = len(top_level[net][1])
        if found != tile_copies:
            raise CannotRun(f"{found} nodes of tile copies in the {net} node list of {top}, expected {tile_copies}")
except CannotRun as error:
    say(f"FAIL (could not run: {error})")
    sys.exit(1)

# Report each level at the workload and at the scaled power
say(f"supply {supply} V, drops scaled by {factor} from the workload's power, limit {limit_pct}% per rail")
for name, level in ((tile, tile_level), (top, top_level)):
    for net in ("VDD", "VSS"):
        (drop, instance, x, y), _, count = level[net]
        share = shares_pct[name] * factor
        say(f"note  {name} {net}: worst {millivolts(drop)} at {instance} ({x:.2f}, {y:.2f}) of {count} nodes, "
            f"{millivolts(drop * factor)} or {percent(drop * factor, supply)} at {factor} times "
            f"(share {share:.2f}%)")

# Report the top at the nodes where the solver draws each tile copy's current
for net in ("VDD", "VSS"):
    tile_nodes = top_level[net][1]
    drop, instance, x, y = max(tile_nodes.values())
    estimate = (drop + tile_level[net][0][0]) * factor
    say(f"note  {top} {net} at the tile copies: worst {millivolts(drop * factor)} at {factor} times at {instance} "
        f"({x:.2f}, {y:.2f}), best {millivolts(min(tile_nodes.values())[0] * factor)}; with the tile's worst "
        f"{millivolts(estimate)} or {percent(estimate, supply)}")

# Add the tile's worst drop to the top's worst drop on each rail
# The top's worst node bounds the drop at every tile supply pin: a node that draws no current lies between its
# neighbours, so the lowest voltage of the grid is found at a node that draws current, and the list holds them all.
failed = []
for net in ("VDD", "VSS"):
    tile_drop = tile_level[net][0][0] * factor
    top_drop = top_level[net][0][0] * factor
    total = tile_drop + top_drop
    verdict = "pass " if 100 * total / supply <= limit_pct else "FAIL "
    if verdict == "FAIL ":
        failed.append(net)
    say(f"{verdict} {net}: {tile} {millivolts(tile_drop)} + {top} {millivolts(top_drop)} = {millivolts(total)}, "
        f"{percent(total, supply)} at {factor} times, limit {limit_pct}%")

if failed:
    verdict = f"FAIL ({len(failed)} failed: {' '.join(failed)}; {2 - len(failed)} passed)"
else:
    verdict = "PASS (2 rails)"

# Keep the lines beside the log, then give the verdict
lines.append(f"ir_scaled: {verdict}")
os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
with open(report, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print(f"ir_scaled: wrote {report}", flush=True)
print(lines[-1], flush=True)
sys.exit(1 if failed else 0)
