#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : reference-model vectors for the testbench
# ==============================================================================
"""The image and terrain are the testbench's own hash functions, so the
output holds only registers, the terrain version, the image generation and
the expected beats of each case. Usage: gen_cases.py [OUTPUT]
"""

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import orw_model  # noqa: E402

MASK = 0xFFFFFFFF
CASE_MARK = 0x4F525743
END_MARK = 0x454E4400


# ------------------------------------------------------------------------------
# Image and terrain, as in the testbench
# ------------------------------------------------------------------------------

def mix32(value):
    value &= MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK
    value ^= value >> 16
    return value


def image_pixel(generation, x, y):
    key = ((generation << 22) ^ (y << 11) ^ x) & MASK
    return mix32(key ^ 0x5BD1E995) & 0xFF


def terrain_post(version, x, y):
    noise = mix32((version * 131) ^ (x * 7919) ^ (y * 104729) ^ 0x12345677)
    style = version % 3
    if style == 0:
        return ((x * 37 + y * 53 + version * 17) % 101) * 3 - 150
    if style == 1:
        return noise % 801 - 400
    return (noise & 0xFFFF) - 32768


# ------------------------------------------------------------------------------
# Views, as the testbench derives its registers
# ------------------------------------------------------------------------------

def iround(value):
    return math.floor(value + 0.5)


def view(**changes):
    settings = dict(grid_w=32, grid_h=16, image_w=256, image_h=256, scale=1.0, heading=0.0,
                    x0=40.3, y0=36.6, depth=524288.0, focal=400.0, cx=128.0, cy=128.0,
                    relief=4.0, tilt_x=1.0, tilt_y=-1.0, depth_step_u=0.0, depth_step_v=0.0,
                    u0=576, du=128, v0=384, dv=64, zmin=1, arb=4, prefetch=0)
    settings.update(changes)
    return settings


def view_registers(v):
    theta = math.radians(v["heading"])
    step = v["scale"] * v["depth"] / v["focal"]
    pose = [
        iround((v["x0"] - v["cx"]) * v["depth"] / v["focal"]),
        iround((v["y0"] - v["cy"]) * v["depth"] / v["focal"]),
        iround(v["depth"]),
        iround(step * math.cos(theta)),
        iround(step * math.sin(theta)),
        iround(v["depth_step_u"]),
        iround(-step * math.sin(theta)),
        iround(step * math.cos(theta)),
        iround(v["depth_step_v"]),
        iround(256.0 * v["tilt_x"]),
        iround(256.0 * v["tilt_y"]),
        iround(-256.0 * v["relief"]),
    ]
    words = {
        0x04: (v["grid_h"] << 16) | v["grid_w"],
        0x05: (v["image_h"] << 16) | v["image_w"],
        0x06: (v["du"] << 16) | v["u0"],
        0x07: (v["dv"] << 16) | v["v0"],
        0x14: (iround(16 * v["focal"]) << 16) | iround(16 * v["focal"]),
        0x15: (iround(16 * v["cy"]) << 16) | iround(16 * v["cx"]),
        0x16: v["zmin"],
        0x17: v["arb"],
        0x18: v["prefetch"],
    }
    for n, value in enumerate(pose):
        words[0x08 + n] = value & 0xFFFFFF
    return words


def depth_ramp(row_step):
    """Depth from 1 upwards, with X and Y at about twice the depth."""
    words = view_registers(view(grid_w=16, grid_h=64, focal=1.0, cx=2.0, cy=2.0,
                                relief=0.0, tilt_x=0.0, tilt_y=0.0))
    words.update({0x08: 0, 0x09: 0, 0x0A: 1, 0x0B: 1, 0x0C: 0xFFFFFF, 0x0D: 3,
                  0x0E: 2, 0x0F: 0xFFFFFD, 0x10: row_step})
    return words


CASES = [
    ("nadir", view_registers(view()), 0, 1),
    ("rotated_edges", view_registers(view(grid_w=64, grid_h=16, image_w=130, image_h=100,
                                          heading=35.0, x0=90.3, y0=60.8, relief=2.0,
                                          tilt_x=10.0, tilt_y=7.0)), 1, 2),
    ("shallow_depths", depth_ramp(1500), 2, 3),
    ("deep_depths", depth_ramp(8388000), 5, 4),
    ("posts_clamped", view_registers(view(grid_w=64, grid_h=24, u0=40 * 256 + 77, du=400,
                                          v0=20 * 256 + 13, dv=200, relief=1.0, tilt_x=0.5,
                                          tilt_y=0.25)), 2, 5),
    ("tiny_image", view_registers(view(grid_w=12, grid_h=8, image_w=5, image_h=4, scale=0.7,
                                       x0=-3.1, y0=-2.6)), 4, 6),
    ("below_zmin", view_registers(view(grid_w=32, grid_h=40, depth_step_v=-16384.0, zmin=300000,
                                       relief=0.0, x0=100.2, y0=100.7)), 0, 7),
    ("heading_200", view_registers(view(grid_w=56, grid_h=12, scale=1.3, heading=200.0,
                                        x0=200.3, y0=180.9, relief=6.0, tilt_x=-3.0,
                                        tilt_y=2.0)), 7, 8),
]


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def case_words(words, terrain_version, generation):
    config = orw_model.Config.from_registers(words)
    terrain = [[terrain_post(terrain_version, x, y) for x in range(64)] for y in range(32)]
    image = [[image_pixel(generation, x, y) for x in range(config.image_width)]
             for y in range(config.image_height)]
    cells = list(orw_model.frame_cells(config, terrain, image))
    beats = orw_model.beats(cell.pixel for cell in cells)
    valid = sum(cell.ok for cell in cells)
    registers = [words.get(addr, 0) for addr in range(0x19)]
    return [CASE_MARK] + registers + [terrain_version, generation, len(beats)] + beats, valid, len(cells)


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent / "model_cells.hex"
    lines = [
        "// model_cells.hex : generated by tests/cases/gen_cases.py from model/orw_model.py, do not edit",
        "// each case: mark, registers 0x00 to 0x18, terrain version, image generation, beats, beat words",
    ]
    for name, words, terrain_version, generation in CASES:
        data, valid, cells = case_words(words, terrain_version, generation)
        lines.append(f"// {name}: {valid} of {cells} cells valid")
        lines.extend(f"{word:08x}" for word in data)
    lines.append(f"{END_MARK:08x}")
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_cases: {len(CASES)} cases written to {output}")


if __name__ == "__main__":
    main()
