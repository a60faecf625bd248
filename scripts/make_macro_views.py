#!/usr/bin/env python3
# ==============================================================================
# make_macro_views.py : run-time SRAM Liberty and LEF copies
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

MASTERS = ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
KNOWN = MASTERS + ["sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNER = "TT_1p8V_25C"
LIMITED_BUSES = {"addr0", "addr1", "wmask0"}
PIN_LIMIT = "0.15"
GATE_AREA = "0.06"


def fail(message):
    sys.exit(f"make_macro_views: {message}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The 0.04 ns limit on the address and mask buses is replaced by the design's
# 0.15 ns. OpenSTA takes no pins in set_max_transition, so the view is the only
# place where a limit on these pins reaches repair.
def replace_pin_limit(text, master):
    out, replaced, bus = [], set(), None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*(bus|pin)\s*\(\s*([A-Za-z_]\w*)", line)
        if opened:
            bus = opened.group(2)
        limit = re.match(r"(\s*max_transition\s*:\s*)0\.04(\s*;.*)", line, re.DOTALL)
        if limit:
            if bus not in LIMITED_BUSES:
                fail(f"{master}: unexpected 0.04 ns limit on {bus}")
            replaced.add(bus)
            line = limit.group(1) + PIN_LIMIT + limit.group(2)
        out.append(line)
    if replaced != LIMITED_BUSES:
        fail(f"{master}: expected the 0.04 ns limit on {sorted(LIMITED_BUSES)}, found it on {sorted(replaced)}")
    return "".join(out)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def add_gate_area(text, master):
    out, pin, inputs = [], None, []
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        if re.match(r"\s*ANTENNA", line):
            fail(f"{master}: the kit's LEF already has antenna data on {pin}")
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            inputs.append(pin)
    if not inputs:
        fail(f"{master}: no input pins found")
    return "".join(out), inputs


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--masters", nargs="+", default=MASTERS)
    args = parser.parse_args()

    # Every master here was read for the pin limit and the LEF's lack of
    # antenna data, so another one must be read before it is added.
    unknown = [master for master in args.masters if master not in KNOWN]
    if unknown:
        fail(f"no views made for {', '.join(unknown)}")

    kit, out = Path(args.kit), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for master in args.masters:
        lib_name = f"{master}_{CORNER}.lib"
        source = kit / "lib" / lib_name
        if not source.is_file():
            fail(f"missing {source}")
        (out / lib_name).write_text(replace_pin_limit(source.read_text(), master))

        source = kit / "lef" / f"{master}.lef"
        if not source.is_file():
            fail(f"missing {source}")
        text, inputs = add_gate_area(source.read_text(), master)
        (out / f"{master}.lef").write_text(text)
        print(f"{master}: {PIN_LIMIT} ns on {', '.join(sorted(LIMITED_BUSES))}; gate area on {len(inputs)} input pins")


if __name__ == "__main__":
    main()
