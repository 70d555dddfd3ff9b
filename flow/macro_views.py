# ============================================================================
# macro_views.py  -  run-time SRAM views for the flow
# ============================================================================

import os
import pathlib
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

# Gate area given to every SRAM input pin, so that the antenna repair sees it
ANTENNA_GATE_AREA = 0.06


def lef_with_antennas(text):
    pins = 0

    def add_gate_area(match):
        nonlocal pins
        pins += 1
        return f"{match.group(0)}\n      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;"

    text = re.sub(r"^\s*PIN \S+\n\s*DIRECTION INPUT ;", add_gate_area, text, flags=re.M)
    if pins == 0:
        raise SystemExit("macro_views: no input pin found in the LEF")
    return text


# Slew limit given to the SRAM inputs that the kit limits to 0.04 ns, the end
# of their tables, which no cell meets. The kit's views give every other input
# no limit of its own.
SRAM_INPUT_SLEW = 0.5


def lib_with_slew_limit(text):
    text, count = re.subn(r"^(\s*max_transition\s*:\s*)[\d.]+(\s*;)", rf"\g<1>{SRAM_INPUT_SLEW}\g<2>", text, flags=re.M)
    if count == 0:
        raise SystemExit("macro_views: no max_transition found in the Liberty")
    return text


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/views")
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lef = (kit / "lef" / f"{macro}.lef").read_text()
        lib = (kit / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
        (out / f"{macro}.lef").write_text(lef_with_antennas(lef))
        (out / f"{macro}.lib").write_text(lib_with_slew_limit(lib))
        print(f"macro_views: {macro}")


if __name__ == "__main__":
    main()
