import sys
from pathlib import Path

folder = Path(sys.argv[1])
results = [entry.rsplit("=", 1) for entry in sys.argv[2:]]
lines = [f"{'check':20} {'item':34} {'figure':>14} {'limit':>14}  result"]
failed = []
for name, status in results:
    rows_file = folder / f"{name}.rows"
    rows = [line.split("\t") for line in rows_file.read_text().splitlines()] if rows_file.is_file() else []
    rows = [row for row in rows if len(row) == 4]

    # A check that stopped before it wrote its rows, or exited with an error while they passed, gets a
    # failing row of its own.
    if not rows or (status != "0" and all(row[3].startswith("pass") for row in rows)):
        rows.append([name, "-", "-", f"FAIL (exit {status}, see its output)"])
    for item, value, limit, result in rows:
        lines.append(f"{name:20} {item:34} {value:>14} {limit:>14}  {result}")
    if status != "0" or any(not row[3].startswith("pass") for row in rows):
        failed.append(name)

lines.append("")
lines.append(f"{len(failed)} of {len(results)} checks failed" + (f": {' '.join(failed)}" if failed else ""))
(folder / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed or not results else 0)
