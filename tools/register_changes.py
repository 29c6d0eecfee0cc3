"""The registers of eqcheck's report whose next state differs, one a line.

usage: register_changes.py REPORT.json EXIT_CODE > REGISTERS
Exit 1 of eqcheck (not equivalent) is the expected answer. Every compare point must have been
compared, the list must be whole, and each difference must be a register's data input, since
a changed output or macro pin would need more than new register cones.
"""

import json
import sys

report_path, exit_code = sys.argv[1], int(sys.argv[2])
with open(report_path) as file:
    report = json.load(file)
comparison = report["comparison"]

if exit_code == 0:
    sys.exit("register_changes: the netlists are equivalent, so there is nothing to patch")
if exit_code != 1 or report["verdict"] != "NOT-EQUIVALENT":
    sys.exit(f"register_changes: eqcheck ended with {exit_code} ({report['verdict']}): {report.get('why', '')}")
if comparison["differences_truncated"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    sys.exit("register_changes: the comparison is incomplete")
for design in report["designs"]:
    points = design["compare_points"]
    if points["one_sided"] or points["open"] or points["broken"]:
        sys.exit(f"register_changes: unpaired or open compare points in the {design['role']} netlist")

registers = []
for difference in comparison["differences"]:
    name, _, pin = difference["golden"].rpartition(":")
    if pin != "data" or difference["candidate"] != difference["golden"]:
        sys.exit(f"register_changes: {difference['golden']} is not a register's data input")
    registers.append(name)
print("\n".join(registers))
