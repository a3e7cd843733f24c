"""Print the verdict of an equivalence run from its report, with every point left open.

Usage: summary.py REPORT_JSON
"""
import json
import re
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"FAIL equivalence: no readable report ({error})")
    sys.exit(5)

verdict = report.get("verdict", "missing")
exit_code = report.get("exit_code")
comparison = report.get("comparison", {})
wall = report.get("resources", {}).get("wall_s")
wall_text = f"{wall:.0f} s" if isinstance(wall, (int, float)) else "unknown time"
print(f"verdict {verdict} (exit {exit_code}) after {wall_text}, "
      f"{comparison.get('compare_points_compared', '?')} of {comparison.get('compare_points_comparable', '?')} "
      f"compare points compared, {report.get('counted', {}).get('outputs_compared', '?')} outputs")

# Open points
# The checker names undecided points only in its hint text and reasons, as
# "N compare points are not decided: a, b, ...".
texts = [str(report.get("hints", ""))] + [str(reason) for reason in report.get("reasons", [])]
open_points = []
for text in texts:
    for match in re.finditer(r"(\d+) compare points? (?:is|are) not decided: ([^;\"]*)", text):
        names = [name.strip() for name in match.group(2).split(",") if name.strip()]
        more = int(match.group(1)) - 8 if int(match.group(1)) > 8 else 0
        shown = ", ".join(names[:8]) + (f" and {more} more" if more else "")
        open_points.append(f"{match.group(1)} undecided: {shown}")
for line in open_points:
    print(f"open {line}")

for reason in report.get("reasons", []):
    print(f"reason {reason}")

differences = comparison.get("differences", [])
for difference in differences:
    print(f"difference {json.dumps(difference)[:300]}")
if comparison.get("differences_truncated"):
    print("difference list truncated")

# Only a proof passes
if verdict == "EQUIVALENT" and exit_code == 0 and not open_points:
    print("PASS equivalence")
    sys.exit(0)
print(f"FAIL equivalence: {verdict}, {len(open_points)} groups of open points, {len(differences)} differences")

# The checker's own code, or 2 for a pass with points left open
sys.exit(exit_code if exit_code in (1, 2, 3, 4, 5) else 2)
