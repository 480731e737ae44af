import argparse
import os
import subprocess
import time
from pathlib import Path

from common import CannotRun, Check, figure, read_figures, run

SESSION = Path(__file__).resolve().parent / "flat_session.tcl"


def arguments():
    parser = argparse.ArgumentParser(description="Flat setup and hold across the slice and the top, in sta.")
    parser.add_argument("--top", default="sgw_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="with CORNER in place of the corner's name")
    parser.add_argument("--block-spef", required=True, help="with CORNER in place of the corner's name")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one session")
    parser.add_argument("--setup-margin", type=float, default=0.0, help="least setup slack in ps")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack in ps")
    parser.add_argument("--no-run", action="store_true", help="judge the figures of the last sessions")
    return parser.parse_args()


def session(options, mode, sdc, corner, folder):
    figures = folder / f"flat_{mode}_{corner}.txt"
    log = folder / f"flat_{mode}_{corner}.log"
    if options.no_run:
        return figures
    figures.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_TOP=options.top,
                       FLAT_TOP_NETLIST=options.top_netlist,
                       FLAT_BLOCK_NETLIST=options.block_netlist,
                       FLAT_TOP_SPEF=options.top_spef.replace("CORNER", corner),
                       FLAT_BLOCK_SPEF=options.block_spef.replace("CORNER", corner),
                       FLAT_INSTANCES=" ".join(options.instances),
                       FLAT_SDC=sdc,
                       FLAT_CORNER=corner,
                       FLAT_KIT=options.kit,
                       FLAT_FIGURES=str(figures))
    for path in (environment["FLAT_TOP_NETLIST"], environment["FLAT_BLOCK_NETLIST"], environment["FLAT_TOP_SPEF"],
                 environment["FLAT_BLOCK_SPEF"], sdc):
        if not Path(path).is_file():
            raise CannotRun(f"no input {path}")
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", str(SESSION)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"sta ran past {options.timeout:.0f} s; see {log}")
        except FileNotFoundError:
            raise CannotRun("sta is not on PATH")
    if result.returncode != 0:
        lines = log.read_text().splitlines()
        errors = [line for line in lines if line.startswith("Error")] or lines[-3:]
        raise CannotRun(f"sta stopped with status {result.returncode}: {' '.join(errors)[:300]}; see {log}")
    print(f"      {mode} {corner}: sta took {time.monotonic() - start:.0f} s, log {log}")
    return figures


def main():
    options = arguments()
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    check = Check("flat_timing", folder)
    modes = dict(entry.split("=", 1) for entry in options.sdc)

    for mode, sdc in modes.items():
        for corner in options.corners:
            label = f"{mode}/{corner}"
            try:
                figures = read_figures(session(options, mode, sdc, corner, folder))
                source = f"the {label} session"
                setup, _ = figure(figures, "setup_wns_ps", source)
                setup_total, _ = figure(figures, "setup_tns_ps", source)
                hold, _ = figure(figures, "hold_wns_ps", source)
                hold_total, _ = figure(figures, "hold_tns_ps", source)
                unannotated, _ = figure(figures, "unannotated_drivers", source)
                partial, _ = figure(figures, "partially_unannotated_drivers", source)
            except CannotRun as error:
                check.error(f"{label}", str(error))
                continue
            check.at_least(f"setup WNS {label}", setup, options.setup_margin, "ps", f"TNS {setup_total:.1f} ps")
            check.at_least(f"hold WNS {label}", hold, options.hold_margin, "ps", f"TNS {hold_total:.1f} ps")
            check.row(f"parasitics {label}", f"{unannotated:.0f}+{partial:.0f}", "0 drivers",
                      unannotated == 0 and partial == 0, "unannotated + partly annotated drivers")
    return check.finish()


if __name__ == "__main__":
    run(main)
