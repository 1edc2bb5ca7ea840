#!/usr/bin/env python3
# Sign-off table writer

import json
import os
import subprocess
import sys

levels = ["ring_tile", "pequin_rms"]
output = os.environ.get("TABLE", "runs/signoff.rst")
build = os.environ.get("BUILD", "build")

# Read each level's report, failing on one that is missing
reports = {}
for level in levels:
    path = f"{build}/signoff/{level}/report.json"
    if not os.path.exists(path):
        print(f"signoff_table: FAIL (no report {path})")
        sys.exit(1)
    with open(path) as report_file:
        reports[level] = json.load(report_file)
    print(f"signoff_table: read {path}, verdict {reports[level]['verdict']}")

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                       text=True).stdout.strip()
if dirty:
    commit += " with uncommitted changes"

# Write the verdicts and every check's result
lines = [
    "Sign-off results",
    "================",
    "",
    f"Written by ``scripts/signoff_table.py`` at the end of ``make signoff``, from the reports of commit {commit}.",
    "Do not edit it by hand.",
    "",
]
for level in levels:
    report = reports[level]
    title = f"``{level}``: {report['verdict']}"
    lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", "", "   * - Check",
              "     - Result", "     - Failed items"]
    for name, check in report["checks"].items():
        failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "na")]
        text = "; ".join(f"{item['name']}: {item.get('text', '')}" for item in failed[:3])
        if len(failed) > 3:
            text += f"; and {len(failed) - 3} more"
        lines += [f"   * - {name}", f"     - {check['status']}", f"     - {text or '-'}"]
    lines += [""]
    figures = report.get("figures", {})
    if figures:
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Figure", "     - Value"]
        for name, value in sorted(figures.items()):
            lines += [f"   * - {name}", f"     - {value}"]
        lines += [""]

with open(output, "w") as table:
    table.write("\n".join(lines))
print(f"signoff_table: wrote {output}")
print("signoff_table: PASS")
