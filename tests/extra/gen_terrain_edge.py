#!/usr/bin/env python3
# ==============================================================================
# gen_terrain_edge.py : vectors for the terrain patch edge testbench
# ==============================================================================
"""Writes orw_terrain_edge.hex beside this script, or to the path given.
Usage: gen_terrain_edge.py [OUTPUT]
"""

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))
import orw_model  # noqa: E402
from gen_cases import MASK, mix32  # noqa: E402

END_MARK = 0x454E4400
IMAGE_WIDTH = 96
IMAGE_HEIGHT = 96
DEPTH = 1 << 19
FOCAL = 256.0

CTRL_START = 0x1
CTRL_LOAD_TERRAIN = 0x2
CTRL_KEEP_TILES = 0x4


# ------------------------------------------------------------------------------
# Terrain and image
# ------------------------------------------------------------------------------

# Columns 0, 62 and 63 and rows 0, 30 and 31 sit thousands of units apart, so
# that a neighbour read from the wrong word, half or memory row moves the
# projected point by several pixels.
EDGE_COLUMNS = {0: -9000, 1: 2500, 62: -4000, 63: 7000}
EDGE_ROWS = {0: -6000, 1: 1500, 30: -2500, 31: 5000}


def terrain_post(x, y):
    column = EDGE_COLUMNS.get(x, (x * 37) % 29 * 150 - 2100)
    row = EDGE_ROWS.get(y, (y * 53) % 23 * 130 - 1400)
    noise = mix32((x << 8) ^ y ^ 0x2545F491) % 401 - 200
    return column + row + noise


def image_pixel(x, y):
    return mix32((y << 12) ^ x ^ 0x68E31DA4) & 0xFF


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

def frame_config(grid_width, grid_height, u0, du, v0, dv, x0, y0, scale, heading):
    """Cell (0, 0) projects to image point (x0, y0) at the given pixels per cell."""
    theta = math.radians(heading)
    step = scale * DEPTH / FOCAL
    centre_x = IMAGE_WIDTH / 2
    centre_y = IMAGE_HEIGHT / 2
    pose = (
        round((x0 - centre_x) * DEPTH / FOCAL), round((y0 - centre_y) * DEPTH / FOCAL), DEPTH,
        round(step * math.cos(theta)), round(step * math.sin(theta)), 0,
        round(-step * math.sin(theta)), round(step * math.cos(theta)), 0,
        256, -192, -128,
    )
    config = orw_model.Config(
        grid_width4=grid_width // 4, grid_height=grid_height,
        image_width=IMAGE_WIDTH, image_height=IMAGE_HEIGHT,
        u0=u0, du=du, v0=v0, dv=dv, pose=pose,
        fx=round(16 * FOCAL), fy=round(16 * FOCAL),
        cx=round(16 * centre_x), cy=round(16 * centre_y), zmin=1024)
    config.check()
    return config


# Frame 1 walks u from 60.14 to 67.89 and v from 28.04 to 32.36 posts, frame
# 2 covers the last patch cell from (63.0, 31.0) with u = 63.5 at i = 16, and
# frame 3 starts at U0 = 0x3FFF with the largest DU.
FRAMES = [
    ("sweep", frame_config(32, 24, 60 * 256 + 37, 64, 28 * 256 + 11, 48, 32.3, 34.7, 1.0, 0.0),
     CTRL_START | CTRL_LOAD_TERRAIN),
    ("last_cell", frame_config(32, 16, 63 * 256, 8, 31 * 256, 16, 30.6, 30.2, 0.8, 30.0),
     CTRL_START | CTRL_KEEP_TILES),
    ("far_beyond", frame_config(16, 8, 0x3FFF, 0x3FF, 30 * 256 + 200, 100, 40.4, 44.9, 1.5, 0.0),
     CTRL_START),
]


# ------------------------------------------------------------------------------
# Wrong neighbour reads
# ------------------------------------------------------------------------------

# Each fault names the post that a broken terrain read returns for ui1 and
# vi1. Unclamped, post 64 wraps to word 0 of its row and row 32 to row 0.
FAULTS = {
    "ui1 unclamped": lambda ui, vi: ((ui + 1) % 64, min(vi + 1, 31)),
    "vi1 unclamped": lambda ui, vi: (min(ui + 1, 63), (vi + 1) % 32),
    "ui1 even half": lambda ui, vi: (min(ui + 1, 63) & ~1, min(vi + 1, 31)),
}


def faulty_height(neighbour):
    def height(terrain, ui, fu, vi, fv):
        ui1, vi1 = neighbour(ui, vi)
        a = terrain[vi][ui] * (256 - fu) + terrain[vi][ui1] * fu
        b = terrain[vi1][ui] * (256 - fu) + terrain[vi1][ui1] * fu
        return orw_model.wrap((a * (256 - fv) + b * fv + 32768) >> 16, 16)
    return height


def model_cells(config, terrain, image, height=None):
    """Cells of a frame, with the model's height step replaced where given."""
    model_height = orw_model.height
    if height is not None:
        orw_model.height = height
    try:
        return list(orw_model.frame_cells(config, terrain, image))
    finally:
        orw_model.height = model_height


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def posts(value):
    return f"{value / 256:.3f}"


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent / "orw_terrain_edge.hex"
    terrain = [[terrain_post(x, y) for x in range(orw_model.TERRAIN_COLUMNS)]
               for y in range(orw_model.TERRAIN_ROWS)]
    image = [[image_pixel(x, y) for x in range(IMAGE_WIDTH)] for y in range(IMAGE_HEIGHT)]
    assert IMAGE_WIDTH % 8 == 0

    lines = [
        "// orw_terrain_edge.hex : generated by tests/extra/gen_terrain_edge.py from model/orw_model.py, do not edit",
        "// image size, 512 terrain beats, image rows in words of 8 pixels, frame count, then for each",
        "// frame CTRL, registers 0x04 to 0x18, beat count and beats, and an end mark",
        f"{(IMAGE_HEIGHT << 16) | IMAGE_WIDTH:016x}",
    ]
    lines += [f"{orw_model.terrain_beat(terrain, k):016x}" for k in range(orw_model.TERRAIN_BEATS)]
    lines += [f"{sum(image[y][x + q] << (8 * q) for q in range(8)):016x}"
              for y in range(IMAGE_HEIGHT) for x in range(0, IMAGE_WIDTH, 8)]
    lines.append(f"{len(FRAMES):016x}")

    for name, config, ctrl in FRAMES:
        cells = model_cells(config, terrain, image)
        assert all(cell.ok for cell in cells), f"{name}: every cell must be valid"
        u_values = sorted({cell.u for cell in cells})
        v_values = sorted({cell.v for cell in cells})
        u_above = [u for u in u_values if u > 63 * 256]
        v_above = [v for v in v_values if v > 31 * 256]
        lines.append(f"// {name}: grid {config.grid_width} x {config.grid_height}, "
                     f"u {posts(u_values[0])} to {posts(u_values[-1])}, "
                     f"v {posts(v_values[0])} to {posts(v_values[-1])}")
        lines.append(f"// {name}: u above 63.0 at {' '.join(posts(u) for u in u_above)}")
        lines.append(f"// {name}: v above 31.0 at {' '.join(posts(v) for v in v_above)}")
        for fault, neighbour in FAULTS.items():
            wrong = model_cells(config, terrain, image, faulty_height(neighbour))
            changed = sum(a.pixel != b.pixel for a, b in zip(cells, wrong))
            lines.append(f"// {name}: {fault} changes {changed} of {len(cells)} pixels")

        registers = config.registers()
        lines.append(f"{ctrl:016x}")
        lines += [f"{registers.get(addr, 0):016x}" for addr in range(0x04, 0x19)]
        frame_beats = orw_model.beats(cell.pixel for cell in cells)
        lines.append(f"{len(frame_beats):016x}")
        lines += [f"{word:016x}" for word in frame_beats]

    lines.append(f"{END_MARK:016x}")
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_terrain_edge: {len(FRAMES)} frames written to {output}")


if __name__ == "__main__":
    main()
