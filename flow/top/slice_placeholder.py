#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# The face width comes from the RTL package. A fixed 128 stood here after the package moved to 64, and a
# top synthesized against the stand-in (run R25) connected 128 bits to each slice's 64-bit response ports,
# so the layout left rsp_out_data undriven and rsp_in_data tied (sign-off structure and equiv, run R26).
PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "sgw_pkg.sv"
_match = re.search(r"parameter\s+int\s+FACE_WIDTH\s*=\s*(\d+)\s*;", PACKAGE.read_text())
if _match is None:
    raise SystemExit(f"no FACE_WIDTH parameter in {PACKAGE}")
FACE_WIDTH = int(_match.group(1))
WIDTH = 184.032
HEIGHT = 105.84

# PORTS
# (name, direction, width), in the slice floorplan's order along each edge. Window ports sit on the north
# edge, every other port on the spine edge with clk in the middle.
SPINE_PORTS = [
    ("fill_data", "input", 256), ("fill_valid", "input", 1), ("fill_last", "input", 1), ("fill_ready", "output", 1),
    ("tgt_coord", "input", 24), ("tgt_tag", "input", 8), ("tgt_background", "input", 16), ("tgt_valid", "input", 1),
    ("tgt_ready", "output", 1),
    ("req_out_data", "output", 39), ("req_out_dest", "output", 3), ("req_out_valid", "output", 1),
    ("req_out_ready", "input", 1), ("req_in_data", "input", 39), ("req_in_valid", "input", 1),
    ("req_in_ready", "output", 1),
    ("rst_n", "input", 1), ("cfg_slice", "input", 3),
    ("rsp_in_meta", "input", 11), ("rsp_in_data", "input", FACE_WIDTH), ("rsp_in_valid", "input", 1),
    ("rsp_out_meta", "output", 11), ("rsp_out_data", "output", FACE_WIDTH), ("rsp_out_dest", "output", 3),
    ("rsp_out_valid", "output", 1), ("rsp_out_ready", "input", 1),
    ("stat_target_done", "output", 1), ("stat_face_miss", "output", 1), ("stat_bucket_overflow", "output", 1),
    ("stat_fill_drop", "output", 1), ("stat_fill_done", "output", 1),
    ("scan_en", "input", 1), ("scan_in", "input", 8), ("scan_out", "output", 8),
]
WINDOW_PORTS = [
    ("win_data", "output", 352), ("win_tag", "output", 8), ("win_last", "output", 1), ("win_valid", "output", 1),
    ("win_ready", "input", 1),
]

# TIMING MODEL
# Every output is registered at the boundary, and inputs pass a short cone to their first register. The arcs
# carry the slice's own clock insertion, so the top sees its registers 230 ps after the clock pin.
INSERTION = 230.0
CLOCK_TO_OUTPUT = INSERTION + 75.0
INPUT_SETUP = 120.0 - INSERTION
INPUT_HOLD = INSERTION + 10.0 - 40.0

# GEOMETRY
M5_PITCH = 0.048
PIN_DEPTH = 0.4
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_GAP = 0.096


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for i in range(width):
                yield f"{name}[{i}]", direction


def spread(names, start, end):
    """Even positions on the M5 track grid between start and end."""
    step = (end - start) / len(names)
    for n, name in enumerate(names):
        track = round((start + (n + 0.5) * step - 0.012) / M5_PITCH)
        yield name, track * M5_PITCH + 0.012


def pin_block(name, direction, use, layer, rect):
    lines = [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
             f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END", f"  END {name}"]
    return lines


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO sgw_slice", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]

    # SPINE EDGE
    spine = list(bits(SPINE_PORTS))
    spine.insert(len(spine) // 2, ("clk", "input"))
    direction = dict(spine)
    for name, x in spread([name for name, _ in spine], 1.0, WIDTH - 1.0):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += pin_block(name, direction[name], use, "M5", (x - 0.012, 0.0, x + 0.012, PIN_DEPTH))

    # WINDOW EDGE
    window = list(bits(WINDOW_PORTS))
    direction = dict(window)
    for name, x in spread([name for name, _ in window], 1.0, WIDTH - 1.0):
        lines += pin_block(name, direction[name], "SIGNAL", "M5", (x - 0.012, HEIGHT - PIN_DEPTH, x + 0.012, HEIGHT))

    # SUPPLY STRAPS
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + 2 * STRAP_WIDTH + STRAP_GAP < HEIGHT:
        straps["VDD"].append(y)
        straps["VSS"].append(y + STRAP_WIDTH + STRAP_GAP)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        lines += [f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;" for y in straps[net]]
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTIONS
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_DEPTH + 0.1:.3f} {WIDTH:.3f} {HEIGHT - PIN_DEPTH - 0.1:.3f} ;"]
    edges = sorted([0.0, HEIGHT] + [y for ys in straps.values() for y in ys])
    lines += ["    LAYER M6 ;"]
    for low, high in zip(edges, edges[1:]):
        bottom = low + (STRAP_WIDTH + 0.1 if low > 0 else 0.0)
        top = high - (0.1 if high < HEIGHT else 0.0)
        if top > bottom:
            lines += [f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {top:.3f} ;"]
    lines += ["  END", "END sgw_slice", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(group, value):
    return [f"        {group} (scalar) {{ values (\"{value:.1f}\"); }}"]


def write_liberty(path):
    buses = sorted({width for _, _, width in SPINE_PORTS + WINDOW_PORTS if width > 1})
    types = [f"  type (bus{width}) {{ base_type : array ; data_type : bit ; bit_width : {width} ; bit_from : {width - 1} ;"
             f" bit_to : 0 ; downto : true ; }}" for width in buses]
    lines = ["library (sgw_slice_placeholder) {", '  delay_model : table_lookup ;', '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             "  capacitive_load_unit (1, ff) ;", '  leakage_power_unit : "1nW" ;', "  nom_process : 1.0 ;",
             "  nom_voltage : 0.63 ;", "  nom_temperature : 100.0 ;",
             "  operating_conditions (PVT_0P63V_100C) { process : 1.0 ; voltage : 0.63 ; temperature : 100.0 ; }",
             "  default_operating_conditions : PVT_0P63V_100C ;", "  default_max_transition : 150.0 ;"]
    lines += types
    lines += ["  cell (sgw_slice) {", f"    area : {WIDTH * HEIGHT:.2f} ;", "    dont_touch : true ;",
             "    dont_use : true ;", "    interface_timing : true ;",
             "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
             "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }",
             "    pin (clk) {", "      direction : input ;", "      clock : true ;", "      capacitance : 4.0 ;",
             "      timing () {", "        timing_type : max_clock_tree_path ;", "        timing_sense : positive_unate ;"]
    lines += scalar("cell_rise", INSERTION) + scalar("cell_fall", INSERTION)
    lines += ["      }", "      timing () {", "        timing_type : min_clock_tree_path ;",
              "        timing_sense : positive_unate ;"]
    lines += scalar("cell_rise", INSERTION) + scalar("cell_fall", INSERTION)
    lines += ["      }", "    }"]
    for name, direction, width in SPINE_PORTS + WINDOW_PORTS:
        if width > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;"]
        else:
            lines += [f"    pin ({name}) {{"]
        lines += [f"      direction : {direction} ;"]
        if direction == "input":
            lines += ["      capacitance : 1.0 ;"]
            for kind, value in (("setup_rising", INPUT_SETUP), ("hold_rising", INPUT_HOLD)):
                lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;"]
                lines += scalar("rise_constraint", value) + scalar("fall_constraint", value) + ["      }"]
        else:
            lines += ["      max_capacitance : 40.0 ;", "      timing () {", '        related_pin : "clk" ;',
                      "        timing_type : rising_edge ;"]
            lines += scalar("cell_rise", CLOCK_TO_OUTPUT) + scalar("cell_fall", CLOCK_TO_OUTPUT)
            lines += scalar("rise_transition", 25.0) + scalar("fall_transition", 25.0) + ["      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Stand-in LEF and Liberty of sgw_slice for the top's trial runs")
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    write_lef(folder / "sgw_slice.lef")
    write_liberty(folder / "sgw_slice.lib")


if __name__ == "__main__":
    main()
