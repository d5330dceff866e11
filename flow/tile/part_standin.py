#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def package_widths(text):
    values = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(expr, {}, dict(values)))
    return values


def module_ports(text, widths):
    ports = []
    pattern = r"^\s*(input|output)\s+logic\s*(?:\[([^:\]]+):0\])?\s*(\w+)"
    for direction, msb, name in re.findall(pattern, text, re.M):
        width = int(eval(msb, {}, widths)) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def spread(names, low, high):
    """Spread pins evenly over the tracks between low and high (um)."""
    if not names:
        return []
    track = 0.048
    first = 0.012
    slots = range(int((low - first) / track) + 1, int((high - first) / track))
    step = len(slots) / len(names)
    return [(name, first + slots[int(i * step)] * track) for i, name in enumerate(names)]


def crossbar_pins(ports, plan):
    """Crossbar pins of the north and east edges, the first next to the corner."""
    prod = {name: width for name, _, width in ports if name.startswith("prod_")}
    acc = {name: width for name, _, width in ports if name.startswith("acc_")}
    if plan == "north":
        # every bus pin on the north edge: handshake, block and slot pins next
        # to the corner, then product and bundle bit side by side
        control = ["prod_ready", "prod_valid"] + bits("prod_cblk", prod["prod_cblk"])
        control += ["acc_valid"] + bits("acc_cblk", acc["acc_cblk"]) + ["acc_slot", "acc_slot_req"]
        data = [f"{bus}[{i}]" for i in range(prod["prod_data"]) for bus in ("prod_data", "acc_data")]
        return control + data, []
    if plan == "edges":
        north = [bit for name, width in prod.items() for bit in bits(name, width)]
        east = [bit for name, width in acc.items() for bit in bits(name, width)]
        return north, east
    # bit slices: the low half of both buses on the north edge and the high
    # half on the east edge, product and bundle bit side by side
    half = prod["prod_data"] // 2
    control = [bit for name, width in {**prod, **acc}.items() if not name.endswith("_data") for bit in bits(name, width)]
    north = control + [f"{bus}[{i}]" for i in range(half) for bus in ("prod_data", "acc_data")]
    east = [f"{bus}[{i}]" for i in range(half, 2 * half) for bus in ("prod_data", "acc_data")]
    return north, east


def write_lef(path, ports, size, window, plan):
    # crossbar pins within the window next to the north-east corner, the other
    # interfaces on the south half of the east edge
    half = 0.012
    depth = 0.240
    north, east = crossbar_pins(ports, plan)
    control = [bit for name, _, width in ports if not name.startswith(("prod_", "acc_")) for bit in bits(name, width)]
    direction = {bit: d for name, d, width in ports for bit in bits(name, width)}

    shapes = []
    if plan == "north":
        # the partition's own rule: M5 tracks spread evenly over the window
        # from 1.2 um off the corner
        track = 0.048
        steps = window / track / (len(north) - 1)
        for index, bit in enumerate(north):
            x = size - 1.2 - round(index * steps) * track
            shapes.append((bit, direction[bit], "M5", (x - half, size - depth, x + half, size)))
    else:
        for bit, x in spread(north[::-1], size - window, size - 1.0):
            shapes.append((bit, direction[bit], "M5", (x - half, size - depth, x + half, size)))
    for bit, y in spread(east[::-1], size - window, size - 1.0):
        shapes.append((bit, direction[bit], "M4", (size - depth, y - half, size, y + half)))
    for bit, y in spread(control, 1.0, size / 2):
        shapes.append((bit, direction[bit], "M4", (size - depth, y - half, size, y + half)))

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO spmm_part",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {size:.3f} BY {size:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, direction, layer, (x1, y1, x2, y2) in shapes:
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;",
            "    END",
            f"  END {bit}",
        ]

    # supply straps on M6 as in the partition grid
    strap_width = 0.288
    strap_pitch = 4.32
    for net, use, offset in (("VDD", "POWER", 1.08), ("VSS", "GROUND", 3.24)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + strap_width < size:
            lines.append(f"        RECT 0.500 {y:.3f} {size - 0.500:.3f} {y + strap_width:.3f} ;")
            y += strap_pitch
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {size:.3f} {size:.3f} ;"]
    # M6 obstruction stays off the straps so that the tile can land vias on them
    lines += ["    LAYER M6 ;"]
    edges = []
    y = 1.08
    while y + strap_width < size:
        edges.append((y, y + strap_width))
        y += strap_pitch / 2
    low = 0.0
    for bottom, top in edges:
        if bottom - 0.064 > low:
            lines.append(f"      RECT 0.000 {low:.3f} {size:.3f} {bottom - 0.064:.3f} ;")
        low = top + 0.064
    lines.append(f"      RECT 0.000 {low:.3f} {size:.3f} {size:.3f} ;")
    lines += ["  END", "END spmm_part", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, ports, size, clock_to_output, setup, hold):
    lines = [
        "library (spmm_part_standin) {",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        "  nom_voltage : 0.63 ;",
        "  nom_temperature : 100 ;",
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_derate_from_library : 1 ;",
    ]
    for width in sorted({w for _, _, w in ports if w > 1}):
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "  }",
        ]
    lines += ["  cell (spmm_part) {", f"    area : {size * size:.1f} ;", "    dont_use : true ;", "    dont_touch : true ;"]

    def arcs(direction):
        if direction == "output":
            return [
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                f'        cell_rise (scalar) {{ values ("{clock_to_output}") ; }}',
                f'        cell_fall (scalar) {{ values ("{clock_to_output}") ; }}',
                '        rise_transition (scalar) { values ("20") ; }',
                '        fall_transition (scalar) { values ("20") ; }',
                "      }",
            ]
        return [
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : setup_rising ;",
            f'        rise_constraint (scalar) {{ values ("{setup}") ; }}',
            f'        fall_constraint (scalar) {{ values ("{setup}") ; }}',
            "      }",
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : hold_rising ;",
            f'        rise_constraint (scalar) {{ values ("{hold}") ; }}',
            f'        fall_constraint (scalar) {{ values ("{hold}") ; }}',
            "      }",
        ]

    for name, direction, width in ports:
        if name == "clk":
            lines += ["    pin (clk) {", "      direction : input ;", "      clock : true ;", "      capacitance : 2.0 ;", "    }"]
            continue
        body = [f"      direction : {direction} ;"]
        body += ["      capacitance : 0.6 ;"] if direction == "input" else ["      max_capacitance : 40 ;"]
        if name == "rst_n" or name.startswith("scan_"):
            body += arcs(direction) if direction == "output" else []
        else:
            body += arcs(direction)
        if width == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder that holds spmm_pkg.sv and spmm_part.sv")
    parser.add_argument("--out", required=True, help="folder for spmm_part.lef and spmm_part.lib")
    parser.add_argument("--size", type=float, default=130.0, help="side of the outline in um")
    parser.add_argument("--window", type=float, default=36.0, help="edge length next to the corner for the crossbar pins, um")
    parser.add_argument("--plan", choices=("north", "edges", "sliced"), default="north",
                        help="north: every bus pin north; edges: products north and bundles east; sliced: low bits "
                        "north and high bits east")
    parser.add_argument("--clock-to-output", type=float, default=150.0, help="ps")
    parser.add_argument("--setup", type=float, default=60.0, help="ps")
    parser.add_argument("--hold", type=float, default=20.0, help="ps")
    args = parser.parse_args()

    rtl = Path(args.rtl)
    widths = package_widths((rtl / "spmm_pkg.sv").read_text())
    ports = module_ports((rtl / "spmm_part.sv").read_text(), widths)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "spmm_part.lef", ports, args.size, args.window, args.plan)
    write_liberty(out / "spmm_part.lib", ports, args.size, args.clock_to_output, args.setup, args.hold)


if __name__ == "__main__":
    main()
