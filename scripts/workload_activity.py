#!/usr/bin/env python3
# Workload activity against its definition

import re
import sys

STOPS = 8
BRIDGE = 8
LANES = ("southbound", "northbound")
LOWEST_RATE = 0.95
LOWEST_LANE_SHARE = 0.45

failures = []


def say(text):
    print(f"workload_activity: {text}", flush=True)


def judge(name, passed, detail):
    say(f"{'pass ' if passed else 'FAIL '} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop_name(stop):
    return "bridge" if stop == BRIDGE else f"tile {stop}"


# Tile-to-tile flits cross the southbound slots of tiles 0 to 6 and the northbound slots of tiles 7 to 1.
# Tile 7's southbound slot sees only flits that pass the fold, and tile 0's northbound slot and the bridge's
# positions only traffic to and from the bridge.
def crossed(stop, lane):
    if stop == BRIDGE:
        return False
    return stop < STOPS - 1 if lane == 0 else stop > 0


def can_insert(stop, lane):
    return crossed(stop, lane)


def can_eject(stop, lane):
    if stop == BRIDGE:
        return False
    return stop > 0 if lane == 0 else stop < STOPS - 1


def main():
    if len(sys.argv) != 2:
        say("FAIL (usage: workload_activity.py RUN_LOG)")
        return 1
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        say(f"FAIL (could not run: cannot read {path}: {error.strerror})")
        return 1

    # Read the probes' lines
    slot_pattern = re.compile(r"workload_probe: slot (\S+) stop (\d+) lane ([01]) cycles (\d+) occupied (\d+) "
                              r"inserts (\d+) ejects (\d+) toggles (\d+) bits (\d+)$")
    directory_pattern = re.compile(r"workload_probe: directory (\S+) cycles (\d+) lookups (\d+) writes (\d+)$")
    slots = {}
    directory = None
    for line in lines:
        if not line.startswith("workload_probe:"):
            continue
        slot = slot_pattern.match(line)
        found = directory_pattern.match(line)
        if slot:
            stop, lane = int(slot.group(2)), int(slot.group(3))
            cycles, occupied, inserts, ejects, toggles, bits = (int(slot.group(k)) for k in range(4, 10))
            if (stop, lane) in slots:
                say(f"FAIL (two probes for {stop_name(stop)} {LANES[lane]}: {line})")
                return 1
            if cycles == 0 or bits == 0:
                say(f"FAIL (a probe measured nothing: {line})")
                return 1
            slots[(stop, lane)] = {
                "occupied": occupied / cycles,
                "inserts": inserts / cycles,
                "ejects": ejects / cycles,
                "toggles": toggles / (cycles * bits),
                "cycles": cycles,
            }
        elif found:
            if directory is not None or int(found.group(2)) == 0:
                say(f"FAIL (a second or empty directory probe: {line})")
                return 1
            cycles = int(found.group(2))
            directory = {"lookups": int(found.group(3)) / cycles, "writes": int(found.group(4)) / cycles,
                         "cycles": cycles}
        else:
            say(f"FAIL (unparsed probe line: {line})")
            return 1
    missing = [f"{stop_name(stop)} {LANES[lane]}" for stop in list(range(STOPS)) + [BRIDGE] for lane in (0, 1)
               if (stop, lane) not in slots]
    if missing or directory is None:
        say(f"FAIL (no probe line for {', '.join(missing + ([] if directory else ['the directory']))} in {path})")
        return 1
    cycles = {slot["cycles"] for slot in slots.values()} | {directory["cycles"]}
    if len(cycles) != 1:
        say(f"FAIL (the probes measured different windows: {sorted(cycles)} cycles)")
        return 1
    say(f"read {len(slots)} slot positions and the directory over {cycles.pop()} cycles from {path}")

    # Print each lane in ring order
    for lane in (0, 1):
        order = [BRIDGE] + list(range(STOPS)) if lane == 0 else list(range(STOPS - 1, -1, -1)) + [BRIDGE]
        say(f"{LANES[lane]} lane, per cycle:  occupied  inserts  ejects  data toggles")
        for stop in order:
            slot = slots[(stop, lane)]
            say(f"  {stop_name(stop):<8}{'' if crossed(stop, lane) else ' (end)':<14}{slot['occupied']:8.3f}"
                f"{slot['inserts']:9.3f}{slot['ejects']:8.3f}{slot['toggles']:14.3f}")
        mean = sum(slots[(stop, lane)]["occupied"] for stop in order) / len(order)
        say(f"  mean occupancy {mean:.3f} over all {len(order)} positions")

    # Judge the slots that tile-to-tile flits cross
    for lane in (0, 1):
        judged = [stop for stop in range(STOPS) if crossed(stop, lane)]
        low = min(judged, key=lambda stop: slots[(stop, lane)]["occupied"])
        judge(f"{LANES[lane]} occupancy", slots[(low, lane)]["occupied"] >= LOWEST_RATE,
              f"lowest {slots[(low, lane)]['occupied']:.3f} at {stop_name(low)} over tiles "
              f"{min(judged)} to {max(judged)}, at least {LOWEST_RATE}")
        low = min(judged, key=lambda stop: slots[(stop, lane)]["toggles"])
        judge(f"{LANES[lane]} data toggles", slots[(low, lane)]["toggles"] >= LOWEST_RATE,
              f"lowest {slots[(low, lane)]['toggles']:.3f} of the data bits a cycle at {stop_name(low)}, "
              f"at least {LOWEST_RATE}")

    # Judge every tile's inserts and ejects, in all and on each lane it can use
    for kind, allowed in (("inserts", can_insert), ("ejects", can_eject)):
        for stop in range(STOPS):
            total = slots[(stop, 0)][kind] + slots[(stop, 1)][kind]
            short = [f"{slots[(stop, lane)][kind]:.3f} {LANES[lane]}" for lane in (0, 1)
                     if allowed(stop, lane) and slots[(stop, lane)][kind] < LOWEST_LANE_SHARE]
            detail = (f"{slots[(stop, 0)][kind]:.3f} southbound and {slots[(stop, 1)][kind]:.3f} northbound a cycle, "
                      f"at least {LOWEST_RATE} in all and {LOWEST_LANE_SHARE} on each lane it can use")
            judge(f"{stop_name(stop)} {kind}", total >= LOWEST_RATE and not short, detail)

    # Judge the directory
    judge("directory lookups", directory["lookups"] >= LOWEST_RATE,
          f"{directory['lookups']:.3f} a cycle ({directory['writes']:.3f} writes), at least {LOWEST_RATE}")

    if failures:
        say(f"FAIL ({len(failures)} short of the definition: {', '.join(failures)})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
