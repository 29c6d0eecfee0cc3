"""The registers of eqcheck's report whose next state differs, one a line.

usage: register_changes.py REPORT.json EXIT_CODE > REGISTERS
The job sweeps every compare point, and eqcheck answers exit 2 with the points that differ and
none undecided; a report of exit 1 (not equivalent) with a whole list is taken as well. Each
difference must be a register's data input, since a changed output or macro pin would need
more than new register cones.
"""

import json
import re
import sys

report_path, exit_code = sys.argv[1], int(sys.argv[2])
with open(report_path) as file:
    report = json.load(file)
comparison = report["comparison"]

if exit_code == 0:
    sys.exit("register_changes: the netlists are equivalent, so there is nothing to patch")
for design in report["designs"]:
    points = design["compare_points"]
    if points["one_sided"] or points["open"] or points["broken"]:
        sys.exit(f"register_changes: unpaired or open compare points in the {design['role']} netlist")

# A sweep of every point (search: points) ends with exit 2 and one reason, points-left, which
# names each point left as "differs NAME" and counts those not decided. The diagnosis block
# beside it has budgets of its own, so its counts are not read.
if exit_code == 2 and [reason["code"] for reason in report["reasons"]] == ["points-left"]:
    reason = report["reasons"][0]
    undecided = re.search(r"(\d+) are not decided", reason["detail"])
    if undecided is None:
        sys.exit(f"register_changes: unread reason: {reason['detail']}")
    left = reason["objects"]
    if int(undecided.group(1)) != 0 or reason["objects_count"] != len(left) \
            or not all(point.startswith("differs ") for point in left):
        sys.exit(f"register_changes: points left undecided or unlisted: {reason['detail']}")
    differences = [{"golden": point[len("differs "):], "candidate": point[len("differs "):]} for point in left]
elif exit_code == 1 and report["verdict"] == "NOT-EQUIVALENT":
    if comparison["differences_truncated"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        sys.exit("register_changes: the comparison is incomplete")
    differences = comparison["differences"]
else:
    sys.exit(f"register_changes: eqcheck ended with {exit_code} ({report['verdict']}): {report.get('why', '')}")

registers = []
for difference in differences:
    name, _, pin = difference["golden"].rpartition(":")
    if pin != "data" or difference["candidate"] != difference["golden"]:
        sys.exit(f"register_changes: {difference['golden']} is not a register's data input")
    registers.append(name)
print("\n".join(registers))
