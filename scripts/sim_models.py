###############################################################################
# sim_models.py  Kit cell and SRAM models for Icarus runs
###############################################################################

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
STDCELL = KIT / "verilog/stdcell"

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_FILES = ["fakeram_256x64.v", "fakeram7_256x32.v"]
FLAVOURS = ["L", "SL", "SRAM"]

# Flop and SRAM outputs change 50 ps after the clock. With zero delay, a flop
# behind a clock gate or a few tree buffers would sample its neighbour's new
# value in the same time step and the chain would skip a stage.
OUTPUT_DELAY = "#(0.05)"


class ModelError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ModelError(f"missing kit model {path}")
    return path.read_text()


def write_cell_models(path):
    """Kit cells in every flavour, flop outputs delayed."""
    parts = ["`timescale 1ns/10ps\n"]
    flops = 0
    delayed = 0
    for name in CELL_FILES:
        text = read(STDCELL / name)
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                              rf"\1buf {OUTPUT_DELAY} (\2, \3);", text, flags=re.M)
        delayed += count
        flops += len(re.findall(r"^\s*altos_dff(_r|_s|_sr_[01])? ", text, re.M))
        parts.append(text)

        # The kit ships RVT names only; the other flavours share the function.
        for module in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", text, re.M | re.S):
            for flavour in FLAVOURS:
                parts.append("`celldefine\n")
                parts.append(module.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1))
                parts.append("`endcelldefine\n")

    if flops == 0 or delayed < flops:
        raise ModelError(f"{delayed} delayed outputs for {flops} flops in the kit models")
    path.write_text("".join(parts))


def write_macro_models(path):
    """Kit SRAM models with a plain write in place of the OR-write."""
    parts = ["`timescale 1ns/10ps\n"]
    for name in MACRO_FILES:
        text = read(KIT / "verilog" / name)
        text, writes = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);",
                               "mem[addr_in] <= wd_in;", text)
        text, reads = re.subn(r"rd_out <= ", f"rd_out <= {OUTPUT_DELAY} ", text)
        # Icarus cannot parse the timing placeholders, which carry no delay.
        text, checks = re.subn(r"^\s*specify\b.*?^\s*endspecify\n", "", text, flags=re.M | re.S)
        if writes != 1 or reads != 2 or checks != 1:
            raise ModelError(f"{name}: {writes} writes, {reads} reads and {checks} specify blocks "
                             "patched, expected 1, 2 and 1")
        parts.append(text)
    path.write_text("".join(parts))
