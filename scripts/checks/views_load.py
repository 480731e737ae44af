import argparse
import os
import re
import subprocess
import time
from pathlib import Path

from common import CannotRun, Check, number, run

SESSION = Path(__file__).resolve().parent / "views_load.tcl"
TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}
PORT_GROUPS = [
    ("targets", "tgt_data[*] tgt_valid"),
    ("tgt_ready", "tgt_ready"),
    ("fill", "fill_tdata[*] fill_tlast fill_tvalid"),
    ("fill_tready", "fill_tready"),
    ("window", "win*_data[*] win*_tag[*] win*_last win*_valid"),
    ("win_ready", "win*_ready"),
    ("axil_inputs", "s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready "
                    "s_axil_araddr[*] s_axil_arvalid s_axil_rready"),
    ("axil_outputs", "s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rvalid"),
    ("ctl_phase", "ctl_phase"),
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$\[\]\.]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|[(){},.;]")


def arguments():
    parser = argparse.ArgumentParser(description="The top's netlist read back with the slice's hand-off views.")
    parser.add_argument("--views", required=True, help="the hand-off folder of make views")
    parser.add_argument("--top", default="sgw_top")
    parser.add_argument("--block", default="sgw_slice")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--flat", required=True, help="where flat_timing.py left its figures")
    parser.add_argument("--block-lef", help="another abstract in place of the hand-off one")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="ps by which the slack with the views may be better than flat")
    parser.add_argument("--block-setup", help="the block's flow setup, for the clock at its window registers")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one session")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_file(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    return path.read_text()


def netlist_connections(text, block, instances):
    """Each block instance's connected pins, bus ports split into bits, from the netlist as written."""
    connections = {}
    for match in re.finditer(rf"^\s*{block}\s+(\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        name = match.group(1)
        tokens = TOKEN.findall(match.group(2))
        pins = set()
        position = 0
        while position < len(tokens):
            if tokens[position] != ".":
                raise CannotRun(f"unreadable connection of {name} near {' '.join(tokens[position:position + 4])}")
            port = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                end = tokens.index("}", position)
                bits = [token for token in tokens[position + 1:end] if token != ","]
                for index, net in enumerate(reversed(bits)):
                    if not re.fullmatch(r"\d+'b[xzXZ]", net):
                        pins.add(f"{port}[{index}]")
                position = end + 1
            elif tokens[position] != ")":
                pins.add(port)
                position += 1
            if tokens[position] != ")":
                raise CannotRun(f"unreadable connection of {name}/{port}")
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        connections[name] = pins
    missing = sorted(set(instances) - set(connections))
    if missing:
        raise CannotRun(f"no {block} instance {' '.join(missing)} in the netlist")
    return connections


def lef_pins(text, block):
    macro = re.search(rf"^MACRO {block}\s*$(.*?)^END {block}\s*$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"no macro {block} in the abstract")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        pins[pin.group(1)] = direction.group(1).lower() if direction else ""
    return pins


def liberty_pins(text):
    return {name: direction for name, direction in
            re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);', text)}


def run_openroad(options, script, environment, log):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)],
                                    env=dict(os.environ, **environment), stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"openroad ran past {options.timeout:.0f} s; see {log}")
        except FileNotFoundError:
            raise CannotRun("openroad is not on PATH")
    if result.returncode != 0:
        lines = log.read_text().splitlines()
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")] or lines[-3:]
        raise CannotRun(f"openroad stopped with status {result.returncode}: {' '.join(errors)[:300]}; see {log}")
    return time.monotonic() - start


def window_clock(options):
    """Latest and earliest late arrival at the block's window port registers, from its clock pin."""
    folder = Path(options.out)
    figures = folder / "window_clock.txt"
    figures.unlink(missing_ok=True)
    run_openroad(options, SESSION.parent / "window_clock.tcl",
                 {"FLOW_SETUP": options.block_setup, "FLOW_CORNER": "slow", "WINDOW_FIGURES": str(figures)},
                 folder / "window_clock.log")
    values = {}
    for line in read_file(figures).splitlines():
        words = line.split(maxsplit=2)
        values[words[0]] = (number(words[1], f"{words[0]} in {figures}"), words[2] if len(words) > 2 else "")
    return values


def session(options, corner, netlist, block_lef, block_lib):
    folder = Path(options.out)
    figures = folder / f"load_{corner}.txt"
    log = folder / f"load_{corner}.log"
    figures.unlink(missing_ok=True)
    views = Path(options.views)
    environment = dict(LOAD_TOP=options.top,
                       LOAD_BLOCK=options.block,
                       LOAD_NETLIST=str(netlist),
                       LOAD_BLOCK_LEF=str(block_lef),
                       LOAD_BLOCK_LIB=str(block_lib),
                       LOAD_SPEF=str(views / f"{options.top}.spef"),
                       LOAD_SDC=str(views / f"{options.top}_func.sdc"),
                       LOAD_KIT=options.kit,
                       LOAD_CORNER=corner,
                       LOAD_PORT_GROUPS=" ".join(f"{name} {{{patterns}}}" for name, patterns in PORT_GROUPS),
                       LOAD_FIGURES=str(figures))
    for key in ("LOAD_SPEF", "LOAD_SDC"):
        if not Path(environment[key]).is_file():
            raise CannotRun(f"no input {environment[key]}")
    seconds = run_openroad(options, SESSION, environment, log)
    if not figures.is_file():
        raise CannotRun(f"the session left no figures; see {log}")
    print(f"      {corner}: openroad took {seconds:.0f} s, log {log}")

    values = {}
    connected = {}
    listed = {}
    for line in figures.read_text().splitlines():
        words = line.split(maxsplit=2)
        if len(words) < 2:
            raise CannotRun(f"unreadable line in {figures}: {line!r}")
        if words[0] == "connected":
            instance, pin = words[1].split("/", 1)
            connected.setdefault(instance, {})[pin] = words[2] == "1"
        elif words[0] in ("block_clock_ps", "port_max_ps", "port_min_ps"):
            listed.setdefault(words[0], []).append((number(words[1], f"{words[0]} in {figures}"), words[2]))
        else:
            values[words[0]] = (number(words[1], f"{words[0]} in {figures}"), words[2] if len(words) > 2 else "")
    return values, connected, listed


def flat_figure(options, corner, name):
    path = Path(options.flat) / f"flat_func_{corner}.txt"
    for line in read_file(path).splitlines():
        words = line.split()
        if words and words[0] == name:
            return number(words[1], f"{name} in {path}")
    raise CannotRun(f"no {name} in {path}")


def main():
    options = arguments()
    views = Path(options.views)
    Path(options.out).mkdir(parents=True, exist_ok=True)
    check = Check("views_load", options.out)

    # PINS AS WRITTEN
    netlist = views / f"{options.top}.v"
    block_lef = Path(options.block_lef) if options.block_lef else views / f"{options.block}.lef"
    connections = netlist_connections(read_file(netlist), options.block, options.instances)
    wanted = set().union(*connections.values())
    abstract = lef_pins(read_file(block_lef), options.block)
    missing = sorted(wanted - set(abstract))
    check.row("netlist pins in the abstract", f"{len(wanted) - len(missing)}/{len(wanted)}", "all",
              not missing, " ".join(missing[:5]))
    for corner in options.corners:
        library = liberty_pins(read_file(views / f"{options.block}_{TAGS[corner]}.lib"))
        missing = sorted(wanted - set(library))
        check.row(f"netlist pins in the {TAGS[corner]} view", f"{len(wanted) - len(missing)}/{len(wanted)}",
                  "all", not missing, " ".join(missing[:5]))
        differing = sorted(pin for pin in set(abstract) | set(library)
                           if abstract.get(pin) != library.get(pin))
        check.row(f"abstract and {TAGS[corner]} view agree", f"{len(differing)} pins", "0 pins", not differing,
                  " ".join(differing[:5]))

    # PINS AS READ, AND TIMING
    for corner in options.corners:
        label = f"func/{corner}"
        try:
            values, connected, listed = session(options, corner, netlist, block_lef,
                                                views / f"{options.block}_{TAGS[corner]}.lib")
            unresolved = values.get("unresolved_cells", (None,))[0]
            if unresolved is None:
                raise CannotRun(f"the {label} session gave no count of unresolved cells")
            dropped = sorted(f"{instance}/{pin}" for instance in options.instances
                             for pin in connections[instance] - set(connected.get(instance, {})))
            untimed = sorted(f"{instance}/{pin}" for instance, pins in connected.items()
                             for pin, timed in pins.items() if not timed)
            setup = values["setup_wns_ps"][0]
            hold = values["hold_wns_ps"][0]
            flat_setup = flat_figure(options, corner, "setup_outside_ps")
            flat_hold = flat_figure(options, corner, "hold_outside_ps")
        except KeyError as error:
            check.error(label, f"no figure {error} from the session")
            continue
        except CannotRun as error:
            check.error(label, str(error))
            continue
        check.row(f"unresolved cells {label}", f"{unresolved:.0f}", "0", unresolved == 0)
        check.row(f"connections dropped {label}", f"{len(dropped)}", "0", not dropped, " ".join(dropped[:4]))
        check.row(f"block pins untimed {label}", f"{len(untimed)}", "0", not untimed, " ".join(untimed[:4]))
        for kind, value, flat in (("setup", setup, flat_setup), ("hold", hold, flat_hold)):
            # The fast view gives the early clock-to-output arrival, since it serves hold, so setup through a
            # slice output reads better with it by construction.
            if kind == "setup" and corner == "fast":
                print(f"      setup {label} not compared: the fast view gives early clock-to-output arcs, for hold "
                      f"(with views {value:.1f} ps, flat {flat:.1f} ps)")
                continue
            worst = values.get(f"worst_{'max' if kind == 'setup' else 'min'}_path", (0, ""))[1]
            check.row(f"{kind} WNS with views {label}", f"{value:.1f} ps", f"flat {flat:.1f} ps",
                      value - flat <= options.tolerance, f"difference {value - flat:+.1f} ps, worst {worst}")
        for name, kind in (("port_max_ps", "setup"), ("port_min_ps", "hold")):
            for slack, where in listed.get(name, []):
                group, count, port = where.split()
                print(f"      port {kind} {label}: {group} ({count} ports) worst {slack:.1f} ps at {port}")
        if corner == "slow":
            pins = listed.get("block_clock_ps", [])
            for arrival, instance in pins:
                print(f"      clk at {instance}/clk {label}: {arrival:.1f} ps")
            if options.block_setup and pins:
                try:
                    window = window_clock(options)
                    earliest = min(arrival for arrival, _ in pins) + window["window_earliest_ps"][0]
                    latest = max(arrival for arrival, _ in pins) + window["window_latest_ps"][0]
                    print(f"      window port registers {label}: {window['window_registers'][0]:.0f} per block, "
                          f"{window['window_earliest_ps'][0]:.1f} to {window['window_latest_ps'][0]:.1f} ps "
                          f"from the block's clock pin; from the clk pin {earliest:.1f} to {latest:.1f} ps, "
                          f"skew {latest - earliest:.1f} ps")
                except (CannotRun, KeyError) as error:
                    check.error("window port registers", str(error))
    return check.finish()


if __name__ == "__main__":
    run(main)
