#!/usr/bin/env python3
# ==============================================================================
# gen_port_clock.py : vectors for the SRAM port clock testbench
# ==============================================================================
"""Writes orw_port_clock.hex beside this script, or to the path given.
Usage: gen_port_clock.py [OUTPUT]
"""

import math
import sys
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parents[1] / "model"), str(HERE.parent / "cases")]
import orw_model  # noqa: E402
from gen_cases import mix32  # noqa: E402

# Geometry of every frame: a 96 x 96 image, the camera 2^19 units above the
# terrain and a focal length of 256 pixels, so 2048 units a pixel
IMAGE_SIZE = 96
DEPTH = 1 << 19
FOCAL = 256
CENTRE = IMAGE_SIZE // 2
UNITS = DEPTH // FOCAL
HEIGHT_POSE = (256, -192, -128)
GRID = (32, 24)

CTRL_START, CTRL_LOAD_TERRAIN, CTRL_KEEP_TILES = 0x1, 0x2, 0x4

# Correlator patterns and events, as the testbench decodes them
READY_HIGH, READY_RANDOM, READY_PHASES = range(3)
EVENT_NONE, EVENT_STALL, EVENT_CORE_RESET, EVENT_REG_RESET, EVENT_BOTH_RESETS, EVENT_TEST_MODE = range(6)
CORE_RESETS = (EVENT_CORE_RESET, EVENT_BOTH_RESETS, EVENT_TEST_MODE)


# ------------------------------------------------------------------------------
# Terrains and images
# ------------------------------------------------------------------------------

# Neighbouring posts differ by hundreds to thousands of units, about 0.1 to
# 2 pixels in the image, so that a stale or wrong word moves the window.
def terrain(version):
    def post(x, y):
        ridge = (x * (37 + 6 * version)) % 29 * 170 + (y * (53 - 4 * version)) % 23 * 140
        noise = mix32((version << 20) ^ (x << 8) ^ y ^ 0x51ED270B) % 801 - 400
        return ridge + noise - 4500 + 1500 * version
    return [[post(x, y) for x in range(orw_model.TERRAIN_COLUMNS)] for y in range(orw_model.TERRAIN_ROWS)]


def image(version):
    return [[mix32((version << 24) ^ (y << 12) ^ x ^ 0x1B873593) & 0xFF for x in range(IMAGE_SIZE)]
            for y in range(IMAGE_SIZE)]


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

# A walk is (scale in pixels a cell, heading in degrees, direction). A frame
# with no origin is chained: its first cell has exactly the pose and terrain
# position of the last cell of the frame before, so the same posts and, on
# the same terrain, the same window. The fold is exact because the focal
# length and the centre are whole pixels. map_steps holds U0, DU, V0 and DV,
# of which a chained frame takes only DU and DV. An event is its code, the
# beat at which it starts and its length in cycles.
def frame(name, ctrl, terrain_version, image_version, walk, **options):
    settings = dict(origin=None, map_steps=(0, 12, 0, 20), weight=4, idle=0, queued=0,
                    ready=READY_RANDOM, event=(EVENT_NONE, 0, 0))
    settings.update(options)
    return SimpleNamespace(name=name, ctrl=ctrl, terrain=terrain_version, image=image_version, walk=walk,
                           **settings)


FRAMES = [
    frame("first_load", CTRL_START | CTRL_LOAD_TERRAIN, 0, 0, (1.0, 0, 1),
          origin=(22.3, 24.6), map_steps=(512, 12, 384, 20)),
    frame("beat_phases", CTRL_START | CTRL_KEEP_TILES, 0, 0, (1.0, 0, -1),
          queued=1, ready=READY_PHASES),
    frame("long_stall", CTRL_START | CTRL_KEEP_TILES, 0, 0, (0.5, 25, 1),
          event=(EVENT_STALL, 96, 10_500)),
    frame("idle_kept", CTRL_START | CTRL_KEEP_TILES, 0, 0, (0.5, 25, -1),
          idle=3000, ready=READY_HIGH),
    frame("idle_terrain", CTRL_START | CTRL_KEEP_TILES | CTRL_LOAD_TERRAIN, 1, 0, (1.3, -10, 1),
          idle=3000, weight=12),
    frame("new_image", CTRL_START, 1, 1, (1.3, -10, -1),
          idle=2500, ready=READY_PHASES),
    frame("core_reset", CTRL_START | CTRL_KEEP_TILES, 1, 1, (1.0, 0, 1),
          event=(EVENT_CORE_RESET, 80, 3000)),
    frame("after_core_reset", CTRL_START, 2, 0, (1.1, 5, 1),
          origin=(18.7, 20.2), map_steps=(256, 200, 512, 60), weight=1, ready=READY_PHASES),
    frame("reg_reset", CTRL_START | CTRL_KEEP_TILES, 2, 0, (1.1, 5, -1),
          map_steps=(0, 200, 0, 60), event=(EVENT_REG_RESET, 96, 0)),
    frame("both_resets", CTRL_START | CTRL_KEEP_TILES, 2, 0, (0.7, 40, 1),
          event=(EVENT_BOTH_RESETS, 100, 2000)),
    frame("after_both_resets", CTRL_START, 0, 1, (0.9, 15, -1),
          origin=(60.1, 58.4), map_steps=(3000, 12, 1000, 20), weight=16),
    frame("test_mode", CTRL_START | CTRL_KEEP_TILES, 0, 1, (0.9, 15, 1),
          event=(EVENT_TEST_MODE, 60, 600)),
    frame("after_test_mode", CTRL_START | CTRL_LOAD_TERRAIN, 1, 0, (1.0, 0, 1),
          origin=(30.2, 30.9), map_steps=(1200, 64, 700, 33), weight=0, ready=READY_PHASES),
]


def steps(walk):
    scale, heading, direction = walk
    theta = math.radians(heading)
    step = direction * scale * UNITS
    across = (round(step * math.cos(theta)), round(step * math.sin(theta)), 0)
    down = (round(-step * math.sin(theta)), round(step * math.cos(theta)), 0)
    return across, down


def configure(frame, previous):
    width, height = GRID
    across, down = steps(frame.walk)
    u0, du, v0, dv = frame.map_steps
    if frame.origin is None:
        start, u0, v0 = previous
    else:
        x0, y0 = frame.origin
        start = (round((x0 - CENTRE) * UNITS), round((y0 - CENTRE) * UNITS), DEPTH)
    config = orw_model.Config(
        grid_width4=width // 4, grid_height=height, image_width=IMAGE_SIZE, image_height=IMAGE_SIZE,
        u0=u0, du=du, v0=v0, dv=dv, pose=start + across + down + HEIGHT_POSE,
        fx=16 * FOCAL, fy=16 * FOCAL, cx=16 * CENTRE, cy=16 * CENTRE, zmin=1024, arb_weight=frame.weight)
    config.check()

    # The last cell's pose and terrain position, where a chained frame starts
    end = tuple(a + (width - 1) * u + (height - 1) * v for a, u, v in zip(start, across, down))
    last_u = u0 + (width - 1) * du
    last_v = v0 + (height - 1) * dv
    assert last_u <= 63 * 256 and last_v <= 31 * 256, f"{frame.name}: terrain position beyond the patch"
    return config, (end, last_u, last_v)


# ------------------------------------------------------------------------------
# Facts for the comments
# ------------------------------------------------------------------------------

def terrain_words(cell):
    ui1 = min(cell.ui + 1, 63)
    vi1 = min(cell.vi + 1, 31)
    return cell.ui // 2, ui1 // 2, cell.vi, vi1


# The image words that port 1 (rows 0 and 1) and port 0 (rows 2 and 3) of
# bank 0 read for a window, as row and column of eight pixels
def bank_words(cell):
    words = []
    for rows in ((0, 1), (2, 3)):
        for r in rows:
            for c in range(4):
                x, y = cell.ox + c, cell.oy + r
                if (x + 4 * y) % 8 == 0:
                    words.append((y, x // 8))
    return tuple(words)


def repeats(cells, key):
    return sum(key(a) == key(b) for a, b in zip(cells, cells[1:]))


def changed_pixels(cells, config, terrain_rows, image_rows):
    other = orw_model.frame_cells(config, terrain_rows, image_rows)
    return sum(a.pixel != b.pixel for a, b in zip(cells, other))


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else HERE / "orw_port_clock.hex"
    terrains = [terrain(version) for version in range(3)]
    images = [image(version) for version in range(2)]

    lines = [
        "// orw_port_clock.hex : generated by tests/extra/gen_port_clock.py from model/orw_model.py, do not edit",
        "// image size, terrain and image counts, 512 beats of each terrain, each image in rows of words of",
        "// 8 pixels, frame count, then for each frame CTRL, registers 0x04 to 0x18, terrain, image, terrain",
        "// requests, idle cycles, queued start, ready pattern, event, event beat, event cycles, beat count",
        "// and beats, and an end mark",
        f"{(IMAGE_SIZE << 16) | IMAGE_SIZE:016x}",
        f"{(len(images) << 16) | len(terrains):016x}",
    ]
    for rows in terrains:
        lines += [f"{orw_model.terrain_beat(rows, k):016x}" for k in range(orw_model.TERRAIN_BEATS)]
    for rows in images:
        lines += [f"{sum(rows[y][x + q] << (8 * q) for q in range(8)):016x}"
                  for y in range(IMAGE_SIZE) for x in range(0, IMAGE_SIZE, 8)]
    lines.append(f"{len(FRAMES):016x}")

    ending = None
    before = None
    last_cell = None
    for frame in FRAMES:
        config, next_ending = configure(frame, ending)
        cells = list(orw_model.frame_cells(config, terrains[frame.terrain], images[frame.image]))
        invalid = sum(not cell.ok for cell in cells)
        assert invalid == 0, f"{frame.name}: {invalid} invalid cells"

        # Terrain is loaded on request and by the first start after a core
        # reset (interface 7.2), and tiles are kept only with their image.
        reset_before = before is not None and before.event[0] in CORE_RESETS
        loads = int(before is None or reset_before or bool(frame.ctrl & CTRL_LOAD_TERRAIN))
        if not loads:
            assert frame.terrain == before.terrain, f"{frame.name}: no terrain load, yet a new terrain"
        if frame.ctrl & CTRL_KEEP_TILES:
            assert frame.image == before.image, f"{frame.name}: tiles of another image"

        lines.append(f"// {frame.name}: grid {GRID[0]} x {GRID[1]}, walk {frame.walk}, "
                     f"u {cells[0].u / 256:.3f} to {cells[-1].u / 256:.3f}, v {cells[0].v / 256:.3f} to "
                     f"{cells[-1].v / 256:.3f}, window x {min(c.ox for c in cells)} to {max(c.ox for c in cells)}, "
                     f"y {min(c.oy for c in cells)} to {max(c.oy for c in cells)}")
        lines.append(f"// {frame.name}: of {len(cells) - 1} cells, {repeats(cells, terrain_words)} read the "
                     f"terrain words of the cell before, {repeats(cells, bank_words)} its words of bank 0")

        # A new terrain moves the window of the same terrain position.
        if frame.origin is None:
            first = (cells[0].ui, cells[0].vi, cells[0].ox, cells[0].oy, cells[0].phase_x, cells[0].phase_y)
            same = 2 if frame.terrain != before.terrain else len(first)
            assert first[:same] == last_cell[:same], f"{frame.name}: first cell differs from the last cell before it"
            lines.append(f"// {frame.name}: first cell at posts ({first[0]}, {first[1]}) and window "
                         f"({first[2]}, {first[3]}), the last cell before it at posts ({last_cell[0]}, "
                         f"{last_cell[1]}) and window ({last_cell[2]}, {last_cell[3]})")
        if before is not None and frame.terrain != before.terrain:
            stale = changed_pixels(cells, config, terrains[before.terrain], images[frame.image])
            lines.append(f"// {frame.name}: the previous terrain would change {stale} pixels")
        if before is not None and frame.image != before.image:
            stale = changed_pixels(cells, config, terrains[frame.terrain], images[before.image])
            lines.append(f"// {frame.name}: the previous image would change {stale} pixels")

        registers = config.registers()
        lines.append(f"{frame.ctrl:016x}")
        lines += [f"{registers.get(addr, 0):016x}" for addr in range(0x04, 0x19)]
        lines += [f"{value:016x}" for value in (frame.terrain, frame.image, loads, frame.idle, frame.queued,
                                                 frame.ready) + frame.event]
        frame_beats = orw_model.beats(cell.pixel for cell in cells)
        lines.append(f"{len(frame_beats):016x}")
        lines += [f"{word:016x}" for word in frame_beats]

        last = cells[-1]
        last_cell = (last.ui, last.vi, last.ox, last.oy, last.phase_x, last.phase_y)
        ending = next_ending
        before = frame

    lines.append(f"{0x454E4400:016x}")
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_port_clock: {len(FRAMES)} frames, {len(lines)} lines written to {output}")


if __name__ == "__main__":
    main()
