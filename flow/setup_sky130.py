#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from setup_ihp import (dont_use_list, existing, kit_root, layer_window, lef_macro_size, lef_site, liberty_cells,
                       require_cells, require_clock_gate, require_conditions, run)

PREFIX = "sky130_fd_sc_hd__"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CLOCK_GATE = PREFIX + "sdlclkp_1"
SCAN_FLOP = PREFIX + "sdfrtp_1"
LOCKUP_LATCH = PREFIX + "dlxtn_1"

# Cells barred for the whole flow, with the reason for each.
FLOW_DONT_USE = [
    (PREFIX + r"probec?_p_8", "probe cells carry metal on every layer"),
    (PREFIX + r"lpflow_\w+", "the block has one supply and no isolation"),
    (PREFIX + r"dlclkp_\d+", "clock gates must take scan_en on SCE, which this gate lacks"),
    (PREFIX + r"e(buf|inv)[np]_\d+", "the design has no three-state nets"),
    (PREFIX + r"dl(x|r)[bt][np]_\d+", "the design has no latches besides scan lockups"),
]

# Cells that synthesis leaves to the scan and layout steps.
SYNTH_DONT_USE = [
    (PREFIX + r"sdf\w+", "scan flops are swapped in after the floorplan"),
    (PREFIX + r"sedf\w+", "scan flops are swapped in after the floorplan"),
    (PREFIX + r"dlygate\w+|dlymetal\w+", "hold delay cells are the layout's repair"),
]


def sky130(_limits):
    kit = kit_root("sky130A") / "libs.ref"
    cells_dir, sram_dir = kit / "sky130_fd_sc_hd", kit / "sky130_sram_macros"

    slow = existing(cells_dir / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib")
    fast = existing(cells_dir / "lib" / "sky130_fd_sc_hd__ff_n40C_1v95.lib")
    typical = existing(cells_dir / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib")
    require_conditions(slow, 1.60, 100)
    require_conditions(fast, 1.95, -40)
    require_conditions(typical, 1.80, 25)

    cells = liberty_cells(slow)
    require_clock_gate(cells, CLOCK_GATE, ["CLK", "GATE", "SCE", "GCLK"])
    require_cells(cells, [SCAN_FLOP, LOCKUP_LATCH, PREFIX + "dfrtp_1", PREFIX + "buf_2", PREFIX + "conb_1"], "cells")

    # The memories ship a typical view only, so every corner uses it and their paths are estimates.
    sram = {"lef": [], "gds": [], "verilog": [], "lib": [], "size": []}
    for macro in MACROS:
        sram["lef"].append(existing(sram_dir / "lef" / f"{macro}.lef"))
        sram["gds"].append(existing(sram_dir / "gds" / f"{macro}.gds"))
        sram["verilog"].append(existing(sram_dir / "verilog" / f"{macro}.v"))
        path = existing(sram_dir / "lib" / f"{macro}_TT_1p8V_25C.lib")
        require_cells(liberty_cells(path), [macro], f"macro in {path.name}:")
        sram["lib"].append(path)
        width, height = lef_macro_size(sram["lef"][-1], macro)
        sram["size"].append(f"{macro}:{width}x{height}")

    tech_lef = existing(cells_dir / "techlef" / "sky130_fd_sc_hd__nom.tlef")
    cell_lef = existing(cells_dir / "lef" / "sky130_fd_sc_hd.lef")
    layers = layer_window(tech_lef, "met1", "met5", {"top_layer": "met5", "top_supply_layer": "met5"})
    site_width, row_height = lef_site([tech_lef, cell_lef], "unithd")

    flow_barred = dont_use_list(cells, FLOW_DONT_USE, [CLOCK_GATE, LOCKUP_LATCH])
    synth_barred = dont_use_list(cells, FLOW_DONT_USE + SYNTH_DONT_USE, [CLOCK_GATE])
    flops = sorted(name for name, cell in cells.items() if cell["ff"])
    return {
        "KIT_NAME": "sky130A",
        "KIT_TECH_LEF": tech_lef,
        "KIT_CELL_LEF": cell_lef,
        "KIT_CELL_GDS": existing(cells_dir / "gds" / "sky130_fd_sc_hd.gds"),
        "KIT_CELL_VERILOG": [existing(cells_dir / "verilog" / "primitives.v"), existing(cells_dir / "verilog" / "sky130_fd_sc_hd.v")],
        "KIT_LIB_SLOW": slow,
        "KIT_LIB_FAST": fast,
        "KIT_LIB_TYPICAL": typical,
        "KIT_MACROS": MACROS,
        "KIT_MACRO_SIZES": sram["size"],
        "KIT_MACRO_LEF": sram["lef"],
        "KIT_MACRO_GDS": sram["gds"],
        "KIT_MACRO_VERILOG": sram["verilog"],
        "KIT_MACRO_LIB_SLOW": sram["lib"],
        "KIT_MACRO_LIB_FAST": sram["lib"],
        "KIT_MACRO_LIB_TYPICAL": sram["lib"],
        "KIT_CLOCK_GATE": CLOCK_GATE,
        "KIT_CLOCK_GATE_PINS": ["CLK", "GATE", "SCE", "GCLK"],
        "KIT_SCAN_FLOP": SCAN_FLOP,
        "KIT_LOCKUP_LATCH": LOCKUP_LATCH,
        "KIT_PORT_DRIVER": PREFIX + "buf_2",
        "KIT_TIE_HIGH": [PREFIX + "conb_1", "HI"],
        "KIT_TIE_LOW": [PREFIX + "conb_1", "LO"],
        "KIT_FILL_CELLS": [PREFIX + "fill_1", PREFIX + "fill_2", PREFIX + "fill_4", PREFIX + "fill_8"],
        "KIT_DECAP_CELLS": [PREFIX + "decap_4", PREFIX + "decap_8"],
        "KIT_ANTENNA_CELL": PREFIX + "diode_2",
        "KIT_FLOP_CELLS": flops,
        "KIT_BUFFER_PATTERN": PREFIX + r"(clk)?(buf|inv)_\d+",
        "KIT_DONT_USE": flow_barred,
        "KIT_SYNTH_DONT_USE": synth_barred,
        "KIT_SITE": "unithd",
        "KIT_SITE_WIDTH": site_width,
        "KIT_ROW_HEIGHT": row_height,
        "KIT_ROUTING_LAYERS": layers,
        "KIT_MIN_ROUTING_LAYER": "met1",
        "KIT_MAX_ROUTING_LAYER": "met5",
        "KIT_SUPPLY_LAYER": "met5",
    }


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the sky130 set-up from the installed kit.")
    parser.add_argument("--out", required=True, help="folder for kit.mk and kit.tcl")
    arguments = parser.parse_args()
    sys.exit(run(sky130, arguments.out))
