import math
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


class Check:
    """Rows of one check, printed as they come and kept for the summary table."""

    def __init__(self, name, folder):
        self.name = name
        self.folder = Path(folder)
        self.rows = []

    def row(self, item, value, limit, passed, note=""):
        status = "pass" if passed else "FAIL"
        self.rows.append((item, value, limit, status))
        print(f"{status:5} {item:34} {value:>14} {limit:>14}  {note}".rstrip())
        return passed

    def at_most(self, item, value, bar, unit, note=""):
        return self.row(item, f"{value:.2f} {unit}", f"<= {bar:g} {unit}", value <= bar, note)

    def at_least(self, item, value, bar, unit, note=""):
        return self.row(item, f"{value:.2f} {unit}", f">= {bar:g} {unit}", value >= bar, note)

    def error(self, item, text):
        text = " ".join(str(text).split())
        self.rows.append((item, "-", "-", f"FAIL: {text}"))
        print(f"FAIL  {item:34} cannot run: {text}")

    def finish(self):
        """Writes the rows for the summary and returns the exit status."""
        if not self.rows:
            self.error(self.name, "no figure was judged")
        self.folder.mkdir(parents=True, exist_ok=True)
        lines = ["\t".join(row) for row in self.rows]
        (self.folder / f"{self.name}.rows").write_text("\n".join(lines) + "\n")
        failed = sum(not row[3].startswith("pass") for row in self.rows)
        print(f"{self.name}: {'FAIL' if failed else 'PASS'} ({failed} of {len(self.rows)} rows failed)")
        return 1 if failed else 0


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise CannotRun(f"{what} is not a number: {text!r}")
    if not math.isfinite(value):
        raise CannotRun(f"{what} is not finite: {text!r}")
    return value


def read_figures(path):
    """The figures that a flat session wrote: name, value and an optional place, one a line."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no figures at {path}; the session did not finish")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=2)
        if len(words) < 2:
            raise CannotRun(f"unreadable line in {path}: {line!r}")
        figures[words[0]] = (number(words[1], f"{words[0]} in {path}"), words[2] if len(words) > 2 else "")
    return figures


def figure(figures, name, source):
    if name not in figures:
        raise CannotRun(f"{source} has no {name}")
    return figures[name]


def run(main):
    """Runs a check's main, turning anything that stops it into a failure."""
    try:
        status = main()
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        status = 1
    sys.exit(status)
