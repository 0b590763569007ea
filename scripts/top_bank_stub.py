#!/usr/bin/env python3
"""Write a stand-in abstract of hn_bank (LEF, and a black-box module) for the top.

Used only until the placed bank exists. Every signal pin sits on the south
(spine) edge on M5, with clk in the middle, and the supplies are M5 straps.
"""
import argparse
import sys

PORTS = [
    ("l2_hi_req_credit", "INPUT", 1), ("l2_hi_fill_valid", "INPUT", 1), ("l2_hi_fill_data", "INPUT", 70),
    ("scan_in", "INPUT", 4), ("scan_out", "OUTPUT", 4), ("scan_en", "INPUT", 1),
    ("rst_n", "INPUT", 1), ("bank_id", "INPUT", 2), ("fold", "INPUT", 1),
    ("threshold", "INPUT", 4), ("sweep_start", "INPUT", 1), ("sweep_upper", "INPUT", 1),
    ("sweep_done", "OUTPUT", 1), ("parity_err", "OUTPUT", 1), ("idle", "OUTPUT", 1),
    ("init_done", "OUTPUT", 1), ("drained", "OUTPUT", 16), ("evt_valid", "OUTPUT", 1),
    ("evt_core", "OUTPUT", 4), ("evt_kind", "OUTPUT", 1),
    ("req_valid", "INPUT", 1), ("req_data", "INPUT", 84), ("req_ready", "OUTPUT", 1),
    ("rd_ok", "OUTPUT", 1),
    ("clk", "INPUT", 1),
    ("rsp_valid", "OUTPUT", 1), ("rsp_data", "OUTPUT", 128),
    ("l2_req_valid", "OUTPUT", 1), ("l2_req_data", "OUTPUT", 80), ("l2_req_credit", "INPUT", 1),
    ("l2_fill_valid", "INPUT", 1), ("l2_fill_data", "INPUT", 70),
]

M5_PITCH = 0.048
M5_OFFSET = 0.012


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, default=132.0)
    parser.add_argument("--height", type=float, default=82.0)
    parser.add_argument("--pin-pitch", type=int, default=4, help="M5 tracks between pins")
    parser.add_argument("--verilog", help="also write a black-box module with these ports")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.verilog:
        declarations = []
        for name, direction, width in PORTS:
            kind = "input" if direction == "INPUT" else "output"
            size = "" if width == 1 else f"[{width - 1}:0] "
            declarations.append(f"  {kind} logic {size}{name}")
        with open(args.verilog, "w") as out:
            out.write("(* blackbox *)\nmodule hn_bank (\n" + ",\n".join(declarations) + "\n);\nendmodule\n")

    pins = [(bit, direction) for name, direction, width in PORTS for bit in bits(name, width)]
    clk_index = [p[0] for p in pins].index("clk")
    track_count = int((args.width - M5_OFFSET) / M5_PITCH)
    middle_track = track_count // 2
    first_track = middle_track - clk_index * args.pin_pitch
    last_track = first_track + (len(pins) - 1) * args.pin_pitch
    if first_track < 20 or last_track > track_count - 20:
        sys.exit(f"{len(pins)} pins at {args.pin_pitch} tracks do not fit {args.width} um")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO hn_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN hn_bank 0 0 ;",
             f"  SIZE {args.width:.3f} BY {args.height:.3f} ;", "  SYMMETRY X Y ;"]

    for index, (name, direction) in enumerate(pins):
        x = M5_OFFSET + (first_track + index * args.pin_pitch) * M5_PITCH
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M5 ;",
                  f"        RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.480 ;",
                  "    END", f"  END {name}"]

    # supply straps clear of the pin row
    strap_width = 0.6
    strap_pitch = 10.8
    for net, offset, use in (("VDD", 2.7, "POWER"), ("VSS", 8.1, "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        x = offset
        while x + strap_width < args.width - 1.0:
            lines += ["      LAYER M5 ;",
                      f"        RECT {x:.3f} 1.200 {x + strap_width:.3f} {args.height - 0.5:.3f} ;"]
            x += strap_pitch
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {args.width:.3f} {args.height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 1.000 {args.width:.3f} {args.height:.3f} ;"]
    lines += ["  END", "END hn_bank", "", "END LIBRARY", ""]

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.output}: {len(pins)} signal pins, {args.width} x {args.height} um")


if __name__ == "__main__":
    main()
