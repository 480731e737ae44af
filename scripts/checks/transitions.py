import argparse
from pathlib import Path

from common import CannotRun, Check, figure, read_figures, run


def arguments():
    parser = argparse.ArgumentParser(description="Worst flat data and clock transition per mode and corner.")
    parser.add_argument("--folder", required=True, help="where the flat sessions left their figures")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--data", type=float, default=150.0, help="largest data transition in ps")
    parser.add_argument("--clock", type=float, default=80.0, help="largest clock transition in ps")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    check = Check("transitions", options.out)
    print("      worst of rise and fall at every leaf pin and port; a pin is on a clock net when a clock "
          "propagates through it")
    for mode in options.modes:
        for corner in options.corners:
            label = f"{mode}/{corner}"
            path = Path(options.folder) / f"flat_{mode}_{corner}.txt"
            try:
                figures = read_figures(path)
                data, data_pin = figure(figures, "data_transition_ps", path)
                clock, clock_pin = figure(figures, "clock_transition_ps", path)
            except CannotRun as error:
                check.error(label, str(error))
                continue
            check.at_most(f"data transition {label}", data, options.data, "ps", f"at {data_pin}")
            check.at_most(f"clock transition {label}", clock, options.clock, "ps", f"at {clock_pin}")
    return check.finish()


if __name__ == "__main__":
    run(main)
