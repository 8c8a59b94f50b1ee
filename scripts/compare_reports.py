# -----------------------------------------------------------------------------
# compare_reports.py : every figure of two sign-off reports side by side, as a reStructuredText table
# -----------------------------------------------------------------------------

# Usage: python3 compare_reports.py FIRST.json SECOND.json FIRST_LABEL SECOND_LABEL > table.rst
#
# Each figure that either report holds is one row, in the first report's order, then the second's; a figure
# that a report lacks is shown as a dash. Slacks and times in ns are given in ps. The release notes carry the
# output with the line that names this generator and the two runs.

import json
import sys

if len(sys.argv) != 5:
    print("usage: compare_reports.py FIRST.json SECOND.json FIRST_LABEL SECOND_LABEL")
    sys.exit(2)
reports = [json.load(open(path)) for path in sys.argv[1:3]]
labels = sys.argv[3:5]
for path, report in zip(sys.argv[1:3], reports):
    if "figures" not in report or not report["figures"]:
        print(f"compare_reports: {path} holds no figures")
        sys.exit(1)

names = list(reports[0]["figures"])
names += [name for name in reports[1]["figures"] if name not in names]


def shown(name, value):
    if value is None:
        return "-"
    if isinstance(value, float):
        if name.endswith("_ns"):
            return f"{value * 1000:.1f} ps"
        return f"{value:,.1f}" if abs(value) >= 10 else f"{value:.3f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


rows = [("Figure", *labels, "Change")]
for name in names:
    values = [report["figures"].get(name) for report in reports]
    change = ""
    if all(isinstance(value, (int, float)) for value in values) and values[0]:
        change = f"{100.0 * (values[1] - values[0]) / abs(values[0]):+.1f}%"
    label = name[:-3] + "_ps" if name.endswith("_ns") else name
    rows.append((label, *(shown(name, value) for value in values), change))
rows.append(("verdict", *(report.get("verdict", "-") for report in reports), ""))

widths = [max(len(row[column]) for row in rows) for column in range(4)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
print(rule)
for row in rows[1:]:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
