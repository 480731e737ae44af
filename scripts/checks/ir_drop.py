import argparse
import json
import re
from pathlib import Path

from common import CannotRun, Check, number, run


def arguments():
    parser = argparse.ArgumentParser(description="Static IR drop of the slice and the top, added per rail.")
    parser.add_argument("--reports", nargs="+", required=True, metavar="LEVEL=REPORT",
                        help="each level's report.json from a full sign-off run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--max-drop", type=float, default=2.0, help="largest sum per rail in %% of the supply")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def drops(path, rails):
    """Drop per rail in % and mV, from the items drop/RAIL of the check ir."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise CannotRun(f"{path} holds no report")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not isinstance(checks.get("ir"), dict):
        raise CannotRun(f"{path} has no check ir; the run left it out")
    items = checks["ir"].get("items")
    if not isinstance(items, list):
        raise CannotRun(f"{path} has no items under the check ir")
    found = {}
    for rail in rails:
        matches = [item for item in items if isinstance(item, dict) and item.get("name") == f"drop/{rail}"]
        if len(matches) != 1:
            raise CannotRun(f"{path} has {len(matches)} items drop/{rail} under the check ir")
        item = matches[0]
        text = str(item.get("text", ""))
        if item.get("status") == "error":
            raise CannotRun(f"sign-off could not measure drop/{rail} in {path}: {text}")
        share = re.match(r"\s*(\S+) %", text)
        volts = re.search(r"(\S+) mV at", text)
        if not share:
            raise CannotRun(f"unreadable drop/{rail} in {path}: {text!r}")
        found[rail] = (number(share.group(1), f"drop/{rail} in {path}"),
                       number(volts.group(1), f"drop/{rail} in {path}") if volts else None)
    verdict = report.get("verdict")
    print(f"      {path}: verdict {verdict}, " + ", ".join(
        f"{rail} {share:.3f} %" + (f" ({millivolts:.2f} mV)" if millivolts is not None else "")
        for rail, (share, millivolts) in found.items()))
    return found


def main():
    options = arguments()
    check = Check("ir_drop", options.out)
    levels = {}
    for entry in options.reports:
        level, path = entry.split("=", 1)
        try:
            levels[level] = drops(path, options.rails)
        except CannotRun as error:
            check.error(f"IR drop {level}", str(error))
    if len(levels) != len(options.reports):
        return check.finish()

    # The slice's drop is measured from its own strap pins, and the top's from the bumps to the slice pins,
    # so the two add.
    for rail in options.rails:
        total = sum(found[rail][0] for found in levels.values())
        parts = " + ".join(f"{level} {found[rail][0]:.3f}" for level, found in levels.items())
        check.at_most(f"IR drop {rail}", total, options.max_drop, "%", parts)
    return check.finish()


if __name__ == "__main__":
    run(main)
