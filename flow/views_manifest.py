# Hand-off manifest

import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("views", nargs="+", metavar="VIEW=SOURCE")
parser.add_argument("--report", action="append", default=[])
parser.add_argument("--signed-off", action="append", default=[], dest="signed_off")
parser.add_argument("--output")
arguments = parser.parse_args()
faults = []


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the input checksums that each sign-off run recorded
recorded = {}
for report in arguments.report:
    if not os.path.isfile(report):
        print(f"views_manifest: FAIL (could not run: no sign-off report {report})")
        sys.exit(1)
    with open(report) as stream:
        data = json.load(stream)
    if "inputs" not in data or data.get("verdict") is None:
        print(f"views_manifest: FAIL (could not run: {report} has no inputs or verdict)")
        sys.exit(1)
    for path, digest in data["inputs"].items():
        recorded.setdefault(path, []).append((report, data["verdict"], digest))
    print(f"views_manifest: read {len(data['inputs'])} input checksums of {report} ({data['verdict']})")

# Check each view against its source and the sign-off records
rows = []
for pair in arguments.views:
    view, _, source = pair.partition("=")
    path = os.path.join(arguments.folder, view)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.append(f"{view} is missing or empty")
        continue
    digest = checksum(path)
    origin = source or "made here"
    if source:
        if not os.path.isfile(source):
            faults.append(f"{view}: its source {source} is missing")
        elif checksum(source) != digest:
            faults.append(f"{view} differs from its source {source}")
    records = []
    for report, verdict, expected in recorded.get(source, []):
        name = os.path.basename(os.path.dirname(report))
        if expected == digest:
            records.append(f"read by {name} ({verdict})")
        else:
            records.append(f"{name} read {expected[:12]}")
            if source in arguments.signed_off:
                faults.append(f"{view} differs from what sign-off of {name} read ({expected[:12]})")
    if source in arguments.signed_off and not records:
        faults.append(f"{view}: no sign-off report records {source}")
    record = ", ".join(records) or "not recorded"
    rows.append((view, os.path.getsize(path), digest, origin, record))
    print(f"views_manifest: {view} {os.path.getsize(path)} bytes, {record}")

# Write the manifest
manifest = arguments.output or os.path.join(arguments.folder, "manifest.txt")
with open(manifest, "w") as stream:
    stream.write("# Written by flow/views_manifest.py from the views beside it\n")
    stream.write(f"# {'view':<24} {'bytes':>11}  {'sha256':<64}  {'made from':<34} sign-off report\n")
    for view, size, digest, origin, record in rows:
        stream.write(f"{view:<26} {size:>11}  {digest}  {origin:<34} {record}\n")
print(f"views_manifest: wrote {manifest}")

# Give the verdict
if faults:
    for fault in faults:
        print(f"views_manifest: {fault}")
    print(f"views_manifest: FAIL ({len(faults)} faults)")
    sys.exit(1)
print(f"views_manifest: PASS ({len(rows)} views)")
