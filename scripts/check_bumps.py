# Bump feed points against the grid

import os
import re
import sys

generated = os.environ.get("GENERATED", "build/pequin_rms/bump_sources.toml")
configured = os.environ.get("CONFIGURED", "signoff/pequin_rms.toml")
tolerance = float(os.environ.get("TOLERANCE_UM", "0.001"))
point = re.compile(r'\["(M\d+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\],?')


class CannotRun(Exception):
    pass


# Read the feed points of each rail from a sources table
def read_sources(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    sources = {}
    rail = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            start = re.fullmatch(r"sources\.(\w+)\s*=\s*\[", text)
            if start:
                rail = start.group(1)
                sources[rail] = []
            elif rail and text == "]":
                rail = None
            elif rail:
                match = point.fullmatch(text)
                if not match:
                    raise CannotRun(f"unparsed line {number} of {path}: {text}")
                sources[rail].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if rail:
        raise CannotRun(f"sources.{rail} not closed in {path}")
    if not sources:
        raise CannotRun(f"no sources in {path}")
    return sources


# Compare the rails point by point
def compare(wanted, given):
    failed = 0
    for rail in sorted(set(wanted) | set(given)):
        if rail not in given or rail not in wanted:
            print(f"check_bumps: FAIL  {rail}: in one table only")
            failed += 1
            continue
        if len(wanted[rail]) != len(given[rail]):
            print(f"check_bumps: FAIL  {rail}: {len(given[rail])} points configured, {len(wanted[rail])} on the grid")
            failed += 1
            continue
        worst = 0.0
        for (layer_a, x_a, y_a), (layer_b, x_b, y_b) in zip(sorted(wanted[rail]), sorted(given[rail])):
            if layer_a != layer_b:
                worst = float("inf")
                break
            worst = max(worst, abs(x_a - x_b), abs(y_a - y_b))
        if worst > tolerance:
            print(f"check_bumps: FAIL  {rail}: configured points up to {worst:.3f} um off the grid's")
            failed += 1
        else:
            print(f"check_bumps: pass  {rail}: {len(given[rail])} points on the grid's")
    return failed


try:
    failed = compare(read_sources(generated), read_sources(configured))
except CannotRun as error:
    print(f"check_bumps: FAIL (could not run: {error})")
    sys.exit(1)
if failed:
    print(f"check_bumps: FAIL ({failed} rails off)")
    sys.exit(1)
print("check_bumps: PASS")
