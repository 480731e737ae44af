import argparse
from common import CannotRun, Check, figure, read_figures, run


def arguments():
    parser = argparse.ArgumentParser(description="Flat insertion delay and skew per clock domain.")
    parser.add_argument("--figures", required=True, help="figures of the functional session at the slow corner")
    parser.add_argument("--domain", nargs="+", required=True, metavar="CLOCK=PS",
                        help="each clock and its largest insertion delay")
    parser.add_argument("--skew", type=float, default=100.0, help="largest skew per domain in ps")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    check = Check("clock_insertion", options.out)
    print("      late arrival of the rising edge at every flop, latch and SRAM clock pin, from the clk port, "
          "with the derates; skew is the latest less the earliest arrival in the domain")
    try:
        figures = read_figures(options.figures)
        counted, listed = figure(figures, "clock_sinks", options.figures)
    except CannotRun as error:
        check.error("flat session", str(error))
        return check.finish()

    # A register that no clock reaches would drop out of the figures unseen.
    check.row("clocked sinks", f"{counted:.0f}", f"= {listed}", listed.isdigit() and counted == int(listed) > 0)

    for entry in options.domain:
        clock, limit = entry.split("=")
        try:
            insertion, latest = figure(figures, f"insertion_{clock}_ps", options.figures)
            skew, _ = figure(figures, f"skew_{clock}_ps", options.figures)
            earliest, first = figure(figures, f"earliest_{clock}_ps", options.figures)
            sinks, _ = figure(figures, f"sinks_{clock}", options.figures)
        except CannotRun as error:
            check.error(f"insertion {clock}", str(error))
            continue
        check.at_most(f"insertion {clock}", insertion, float(limit), "ps", f"{sinks:.0f} sinks, latest at {latest}")
        check.at_most(f"skew {clock}", skew, options.skew, "ps", f"earliest {earliest:.1f} ps at {first}")
    return check.finish()


if __name__ == "__main__":
    run(main)
