#!/usr/bin/env python3
# Kit cell models for every flavour
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*buf) (\((?:QN?), int_fwire_IQN?\);)", re.M)
CLOCK_TO_Q = "0.010"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: kit_cells.py OUTPUT")
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                             "platforms/asap7/verilog/stdcell")

    # Collect each primitive and each RVT module once
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            body = match.group(0)

            # Delay flop outputs by 10 ps, because the models have no delays and
            # a flop behind more clock buffers would otherwise take its
            # neighbour's new value in the same time step.
            if kind == "module" and "altos_dff" in body:
                body = FLOP_OUTPUT.sub(rf"\1 #({CLOCK_TO_Q}) \2", body)
            target = primitives if kind == "primitive" else modules
            target.setdefault(cell, body)
    if not modules:
        sys.exit(f"no cell models found in {model_dir}")

    # Write the primitives, then every module under each flavour's suffix
    # The RVT models stand in for LVT and SLVT, which the kit ships no models for;
    # logic is identical and the simulations here carry no delays.
    with open(sys.argv[1], "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for flavour in FLAVOURS:
            for cell, body in modules.items():
                renamed = cell.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                out.write(body.replace(cell, renamed, 1) + "\n\n")
    print(f"kit cells: {len(modules)} models in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives")


if __name__ == "__main__":
    main()
