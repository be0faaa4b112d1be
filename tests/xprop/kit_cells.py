#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL))\s", re.M)


def model_folder(names=KIT_MODELS):
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("kit_cells: FLOW_HOME is not set")
    folder = Path(home) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        sys.exit(f"kit_cells: missing kit models in {folder}: {' '.join(missing)}")
    return folder


def kit_modules(folder, names=KIT_MODELS):
    modules = {}
    for name in names:
        text = (folder / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(4), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[match.group(1)] = [(port, directions.get(port, "input")) for port in ports]
    return modules


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        cells.update(CELL.findall(Path(netlist).read_text()))
    return cells


# The kit ships Verilog for its RVT cells only. Every LVT and SLVT cell is the
# same function, so it is modelled by a shell around its RVT twin.
def write_flavour_shells(cells, modules, out):
    lines = []
    missing = []
    for cell in sorted(cells):
        if cell in modules:
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in modules:
            missing.append(cell)
            continue
        ports = modules[twin]
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
    if missing:
        sys.exit(f"kit_cells: no model for {' '.join(missing)}")
    Path(out).write_text("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description="Kit cell models for simulating a netlist in Icarus")
    parser.add_argument("--shells", required=True, help="file for the LVT and SLVT shells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    folder = model_folder()
    modules = kit_modules(folder)
    cells = used_cells(args.netlists)
    if not cells:
        sys.exit("kit_cells: the netlist instantiates no kit cell")
    write_flavour_shells(cells, modules, args.shells)
    for name in KIT_MODELS:
        print(folder / name)


if __name__ == "__main__":
    main()
