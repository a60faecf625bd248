#!/usr/bin/env python3
# ==============================================================================
# orw_model.py : bit-exact reference model of orw_engine
# ==============================================================================

import argparse
import json
import math
import random
import sys
from dataclasses import dataclass, asdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_tables

PHASE_BITS = 7
TERRAIN_COLUMNS = 64
TERRAIN_ROWS = 32
TERRAIN_BEATS = 512
TILE_SIZE = 32
TILE_BEATS = 128
POSE_NAMES = ("AX", "AY", "AZ", "UX", "UY", "UZ", "VX", "VY", "VZ", "HX", "HY", "HZ")


# ------------------------------------------------------------------------------
# Integer formats
# ------------------------------------------------------------------------------

def wrap(value, bits):
    """Two's complement value kept at the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def clamp(value, low, high):
    return max(low, min(value, high))


def hex_field(value, bits):
    digits = (bits + 3) // 4
    return f"{value & ((1 << bits) - 1):0{digits}x}"


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

ADDR_CTRL = 0x00
ADDR_GRID_SIZE = 0x04
ADDR_IMAGE_SIZE = 0x05
ADDR_MAP_U = 0x06
ADDR_MAP_V = 0x07
ADDR_POSE = 0x08
ADDR_FOCAL = 0x14
ADDR_CENTRE = 0x15
ADDR_ZMIN = 0x16
ADDR_ARB_WEIGHT = 0x17
ADDR_PREFETCH = 0x18


@dataclass
class Config:
    grid_width4: int = 0
    grid_height: int = 0
    image_width: int = 0
    image_height: int = 0
    u0: int = 0
    du: int = 0
    v0: int = 0
    dv: int = 0
    pose: tuple = (0,) * 12
    fx: int = 0
    fy: int = 0
    cx: int = 0
    cy: int = 0
    zmin: int = 1
    arb_weight: int = 4
    pf_dx: int = 0
    pf_dy: int = 0
    pf_rows: int = 0
    load_terrain: int = 0
    keep_tiles: int = 0

    @property
    def grid_width(self):
        return 4 * self.grid_width4

    def check(self):
        assert fits_unsigned(self.grid_width4, 8) and fits_unsigned(self.grid_height, 10)
        assert 4 <= self.image_width <= 2048 and 4 <= self.image_height <= 2048
        assert fits_unsigned(self.u0, 14) and fits_unsigned(self.du, 10)
        assert fits_unsigned(self.v0, 14) and fits_unsigned(self.dv, 10)
        assert len(self.pose) == 12 and all(fits_signed(value, 24) for value in self.pose)
        for value in (self.fx, self.fy, self.cx, self.cy):
            assert fits_unsigned(value, 16)
        assert fits_unsigned(self.zmin, 31) and 0 <= self.arb_weight <= 16
        assert fits_signed(self.pf_dx, 12) and fits_signed(self.pf_dy, 12)
        assert fits_unsigned(self.pf_rows, 8)

    def registers(self):
        """RW register words by word address."""
        self.check()
        words = {
            ADDR_GRID_SIZE: (self.grid_width4 << 2) | (self.grid_height << 16),
            ADDR_IMAGE_SIZE: self.image_width | (self.image_height << 16),
            ADDR_MAP_U: self.u0 | (self.du << 16),
            ADDR_MAP_V: self.v0 | (self.dv << 16),
            ADDR_FOCAL: self.fx | (self.fy << 16),
            ADDR_CENTRE: self.cx | (self.cy << 16),
            ADDR_ZMIN: self.zmin,
            ADDR_ARB_WEIGHT: self.arb_weight,
            ADDR_PREFETCH: (self.pf_dx & 0xFFF) | ((self.pf_dy & 0xFFF) << 12) | (self.pf_rows << 24),
        }
        for n, value in enumerate(self.pose):
            words[ADDR_POSE + n] = value & 0xFFFFFF
        return words

    def ctrl(self):
        return 1 | (self.load_terrain << 1) | (self.keep_tiles << 2)

    @classmethod
    def from_registers(cls, words, ctrl=1):
        def word(addr, reset=0):
            return words.get(addr, reset)
        config = cls(
            grid_width4=(word(ADDR_GRID_SIZE) >> 2) & 0xFF,
            grid_height=(word(ADDR_GRID_SIZE) >> 16) & 0x3FF,
            image_width=word(ADDR_IMAGE_SIZE) & 0xFFF,
            image_height=(word(ADDR_IMAGE_SIZE) >> 16) & 0xFFF,
            u0=word(ADDR_MAP_U) & 0x3FFF,
            du=(word(ADDR_MAP_U) >> 16) & 0x3FF,
            v0=word(ADDR_MAP_V) & 0x3FFF,
            dv=(word(ADDR_MAP_V) >> 16) & 0x3FF,
            pose=tuple(wrap(word(ADDR_POSE + n), 24) for n in range(12)),
            fx=word(ADDR_FOCAL) & 0xFFFF,
            fy=(word(ADDR_FOCAL) >> 16) & 0xFFFF,
            cx=word(ADDR_CENTRE) & 0xFFFF,
            cy=(word(ADDR_CENTRE) >> 16) & 0xFFFF,
            zmin=word(ADDR_ZMIN, 1) & 0x7FFFFFFF,
            arb_weight=min(word(ADDR_ARB_WEIGHT, 4) & 0x1F, 16),
            pf_dx=wrap(word(ADDR_PREFETCH), 12),
            pf_dy=wrap(word(ADDR_PREFETCH) >> 12, 12),
            pf_rows=(word(ADDR_PREFETCH) >> 24) & 0xFF,
            load_terrain=(ctrl >> 1) & 1,
            keep_tiles=(ctrl >> 2) & 1,
        )
        config.check()
        return config


# ------------------------------------------------------------------------------
# Fold and walk
# ------------------------------------------------------------------------------

def fold(config):
    """Folded pose vectors A', U', V', H' as (x, y, z), 32-bit signed each."""
    folded = {}
    for n, name in enumerate("AUVH"):
        wx, wy, wz = config.pose[3 * n:3 * n + 3]
        folded[name] = (
            wrap((config.fx * wx + config.cx * wz) >> 4, 32),
            wrap((config.fy * wy + config.cy * wz) >> 4, 32),
            wrap(wz, 32),
        )
    return folded


def terrain_position(config, i, j):
    u = (config.u0 + i * config.du) & 0xFFFF
    v = (config.v0 + j * config.dv) & 0xFFFF
    ui, fu = (u >> 8, u & 0xFF) if u >> 8 <= 63 else (63, 0)
    vi, fv = (v >> 8, v & 0xFF) if v >> 8 <= 31 else (31, 0)
    return u, v, ui, fu, vi, fv


def walk_position(folded, i, j):
    return tuple(wrap(a + i * u + j * v, 32)
                 for a, u, v in zip(folded["A"], folded["U"], folded["V"]))


# ------------------------------------------------------------------------------
# Height, projection and window
# ------------------------------------------------------------------------------

def height(terrain, ui, fu, vi, fv):
    ui1 = min(ui + 1, TERRAIN_COLUMNS - 1)
    vi1 = min(vi + 1, TERRAIN_ROWS - 1)
    a = terrain[vi][ui] * (256 - fu) + terrain[vi][ui1] * fu
    b = terrain[vi1][ui] * (256 - fu) + terrain[vi1][ui1] * fu
    assert fits_signed(a, 25) and fits_signed(b, 25)
    return wrap((a * (256 - fv) + b * fv + 32768) >> 16, 16)


SEEDS = gen_tables.seeds()


def reciprocal(z):
    """Returns k, m, idx, r0, e, r for a positive depth."""
    assert 0 < z < (1 << 31)
    k = z.bit_length() - 1
    m = z >> (k - 15) if k >= 15 else z << (15 - k)
    assert fits_unsigned(m, 16) and m >> 15 == 1
    idx = (m >> 8) & 0x7F
    r0 = SEEDS[idx]
    e = ((1 << 24) - m * r0) & 0xFFFFFF
    r = ((r0 * e) >> 15) & 0x1FFFF
    return k, m, idx, r0, e, r


@dataclass
class Cell:
    i: int
    j: int
    u: int
    v: int
    ui: int
    fu: int
    vi: int
    fv: int
    ex: int
    ey: int
    ez: int
    h: int
    x: int
    y: int
    z: int
    depth_ok: int
    k: int = 0
    m: int = 0
    idx: int = 0
    r0: int = 0
    e: int = 0
    r: int = 0
    xq: int = 0
    yq: int = 0
    x_int: int = 0
    y_int: int = 0
    phase_x: int = 0
    phase_y: int = 0
    ok: int = 0
    ox: int = 0
    oy: int = 0
    sel_x: int = 0
    sel_y: int = 0
    last: int = 0
    pixel: int = 0


# Column names and widths in bits. Signed values are written in two's complement.
CELL_COLUMNS = (
    ("i", 10), ("j", 10), ("u", 16), ("v", 16), ("ui", 6), ("fu", 8), ("vi", 5), ("fv", 8),
    ("ex", 32), ("ey", 32), ("ez", 32), ("h", 16), ("x", 32), ("y", 32), ("z", 32),
    ("depth_ok", 1), ("k", 5), ("m", 16), ("idx", 7), ("r0", 8), ("e", 24), ("r", 17),
    ("xq", 41), ("yq", 41), ("x_int", 13), ("y_int", 13), ("phase_x", 7), ("phase_y", 7),
    ("ok", 1), ("ox", 12), ("oy", 12), ("sel_x", 8), ("sel_y", 8), ("last", 1), ("pixel", 8),
)


def tap_selects(x_int, origin, size):
    selects = 0
    for tap in range(4):
        offset = clamp(x_int - 1 + tap, 0, size - 1) - origin
        assert 0 <= offset <= 3
        selects |= offset << (2 * tap)
    return selects


def project(cell, folded, config, phase_bits):
    hx, hy, hz = folded["H"]
    cell.x = wrap(cell.ex + ((cell.h * hx) >> 8), 32)
    cell.y = wrap(cell.ey + ((cell.h * hy) >> 8), 32)
    cell.z = wrap(cell.ez + ((cell.h * hz) >> 8), 32)
    cell.depth_ok = int(cell.z > 0 and cell.z >= config.zmin)
    if not cell.depth_ok:
        return cell

    cell.k, cell.m, cell.idx, cell.r0, cell.e, cell.r = reciprocal(cell.z)
    cell.xq = (cell.x * cell.r) >> (cell.k + 8)
    cell.yq = (cell.y * cell.r) >> (cell.k + 8)
    assert fits_signed(cell.xq, 41) and fits_signed(cell.yq, 41)

    cell.x_int = cell.xq >> 8
    cell.y_int = cell.yq >> 8
    cell.phase_x = (cell.xq >> (8 - phase_bits)) & ((1 << phase_bits) - 1)
    cell.phase_y = (cell.yq >> (8 - phase_bits)) & ((1 << phase_bits) - 1)
    width, height_ = config.image_width, config.image_height
    cell.ok = int(-2 <= cell.x_int <= width + 1 and -2 <= cell.y_int <= height_ + 1)
    if cell.ok:
        cell.ox = clamp(cell.x_int - 1, 0, width - 4)
        cell.oy = clamp(cell.y_int - 1, 0, height_ - 4)
        cell.sel_x = tap_selects(cell.x_int, cell.ox, width)
        cell.sel_y = tap_selects(cell.y_int, cell.oy, height_)
        assert fits_signed(cell.x_int, 13) and fits_signed(cell.y_int, 13)
    return cell


# ------------------------------------------------------------------------------
# Bicubic filter
# ------------------------------------------------------------------------------

COEFFICIENTS = {bits: gen_tables.coefficients(bits) for bits in gen_tables.PHASE_BITS_RANGE}


def bicubic(taps, phase_x, phase_y, phase_bits):
    """taps[j][k] is the pixel of tap row j and tap column k."""
    cx = COEFFICIENTS[phase_bits][phase_x]
    cy = COEFFICIENTS[phase_bits][phase_y]
    rows = []
    for row in taps:
        assert len(row) == 4 and all(fits_unsigned(value, 8) for value in row)
        s = sum(c * p for c, p in zip(cx, row))
        rows.append(wrap((s + 8) >> 4, 14))
    v = sum(c * h for c, h in zip(cy, rows))
    assert fits_signed(v + 2048, 26)
    # A valid cell gives 1 at least, because the correlator reads 0 as no data.
    return clamp((v + 2048) >> 12, 1, 255)


def window_taps(window, sel_x, sel_y):
    """Tap pixels from a 4 x 4 window in window order and the packed selects."""
    columns = [(sel_x >> (2 * k)) & 3 for k in range(4)]
    rows = [(sel_y >> (2 * j)) & 3 for j in range(4)]
    return [[window[r][c] for c in columns] for r in rows]


def bank_words(window, ox, oy):
    """Port 0 and port 1 read words of the eight banks for a window at (ox, oy)."""
    port0 = port1 = 0
    for r in range(4):
        for c in range(4):
            bank = (ox + c + 4 * (oy + r)) % 8
            if r < 2:
                port1 |= window[r][c] << (8 * bank)
            else:
                port0 |= window[r][c] << (8 * bank)
    return port0, port1


# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------

def frame_cells(config, terrain, image, phase_bits=PHASE_BITS):
    """Yields every cell of a frame in walk order, pixel included."""
    config.check()
    assert len(terrain) == TERRAIN_ROWS and all(len(row) == TERRAIN_COLUMNS for row in terrain)
    assert len(image) == config.image_height
    assert all(len(row) == config.image_width for row in image)
    folded = fold(config)
    for j in range(config.grid_height):
        for i in range(config.grid_width):
            u, v, ui, fu, vi, fv = terrain_position(config, i, j)
            ex, ey, ez = walk_position(folded, i, j)
            cell = Cell(i, j, u, v, ui, fu, vi, fv, ex, ey, ez,
                        height(terrain, ui, fu, vi, fv), 0, 0, 0, 0)
            project(cell, folded, config, phase_bits)
            cell.last = int(j == config.grid_height - 1 and i == config.grid_width - 1)
            if cell.ok:
                rows = [clamp(cell.y_int - 1 + t, 0, config.image_height - 1) for t in range(4)]
                columns = [clamp(cell.x_int - 1 + t, 0, config.image_width - 1) for t in range(4)]
                taps = [[image[r][c] for c in columns] for r in rows]
                cell.pixel = bicubic(taps, cell.phase_x, cell.phase_y, phase_bits)
            yield cell


def beats(pixels):
    pixels = list(pixels)
    assert len(pixels) % 4 == 0
    return [sum(p << (8 * q) for q, p in enumerate(pixels[n:n + 4]))
            for n in range(0, len(pixels), 4)]


# ------------------------------------------------------------------------------
# DMA beats
# ------------------------------------------------------------------------------

def tile_beat(image, tile_col, tile_row, k):
    """Fill beat k of an image tile. Pixels outside the image are sent as 0."""
    y = TILE_SIZE * tile_row + k // 4
    word = 0
    for q in range(8):
        x = TILE_SIZE * tile_col + 8 * (k % 4) + q
        if y < len(image) and x < len(image[0]):
            word |= image[y][x] << (8 * q)
    return word


def terrain_beat(terrain, k):
    r, c = divmod(k, 32)
    posts = (terrain[2 * r][2 * c], terrain[2 * r][2 * c + 1],
             terrain[2 * r + 1][2 * c], terrain[2 * r + 1][2 * c + 1])
    return sum((post & 0xFFFF) << (16 * n) for n, post in enumerate(posts))


def terrain_from_beats(words):
    assert len(words) == TERRAIN_BEATS
    terrain = [[0] * TERRAIN_COLUMNS for _ in range(TERRAIN_ROWS)]
    for k, word in enumerate(words):
        r, c = divmod(k, 32)
        terrain[2 * r][2 * c] = wrap(word, 16)
        terrain[2 * r][2 * c + 1] = wrap(word >> 16, 16)
        terrain[2 * r + 1][2 * c] = wrap(word >> 32, 16)
        terrain[2 * r + 1][2 * c + 1] = wrap(word >> 48, 16)
    return terrain


# ------------------------------------------------------------------------------
# Random frames
# ------------------------------------------------------------------------------

def random_terrain(rng, amplitude):
    base = [[rng.randint(-amplitude, amplitude) for _ in range(TERRAIN_COLUMNS)]
            for _ in range(TERRAIN_ROWS)]
    return [[clamp((base[y][x] + base[y][(x + 1) % 64] + base[(y + 1) % 32][x]) // 2,
                   -32768, 32767) for x in range(TERRAIN_COLUMNS)] for y in range(TERRAIN_ROWS)]


def random_image(rng, width, height):
    style = rng.choice(("noise", "ramp", "checker"))
    if style == "noise":
        return [[rng.randint(0, 255) for _ in range(width)] for _ in range(height)]
    if style == "ramp":
        return [[(3 * x + 5 * y + (x * y) // 7) & 0xFF for x in range(width)] for y in range(height)]
    size = rng.choice((1, 2, 3, 8))
    return [[255 if ((x // size) + (y // size)) % 2 else 0 for x in range(width)]
            for y in range(height)]


def random_config(rng, grid_width, grid_height, image_width, image_height,
                  scale=1.0, heading=0.0, depth=1 << 20, margin=0.0):
    """A nadir-looking pose whose grid spans the image at the given scale.

    margin moves the footprint outward by that fraction of the image, so that
    cells fall beyond the edges and become invalid.
    """
    focal = rng.uniform(150.0, 600.0)
    fx = round(focal * 16)
    fy = round(focal * rng.uniform(0.98, 1.02) * 16)
    cx = round(image_width / 2 * 16)
    cy = round(image_height / 2 * 16)
    theta = math.radians(heading)

    # Steps of one cell and one row
    step = scale * depth / focal
    ux, uy = step * math.cos(theta), step * math.sin(theta)
    vx, vy = -step * math.sin(theta), step * math.cos(theta)
    span_x = (grid_width - 1) * ux + (grid_height - 1) * vx
    span_y = (grid_width - 1) * uy + (grid_height - 1) * vy
    centre_x = rng.uniform(-0.2, 0.2) * image_width + margin * image_width
    centre_y = rng.uniform(-0.2, 0.2) * image_height + margin * image_height
    ax = centre_x * depth / focal - span_x / 2
    ay = centre_y * depth / focal - span_y / 2
    tilt = rng.uniform(-0.002, 0.002) * depth
    pose = [ax, ay, depth, ux, uy, tilt / max(grid_width, 1), vx, vy,
            -tilt / max(grid_height, 1), 0.0, 0.0, -rng.uniform(0.0, 0.02) * depth]
    pose = tuple(clamp(round(value), -(1 << 23), (1 << 23) - 1) for value in pose)

    u_span = rng.uniform(8.0, 62.0)
    v_span = rng.uniform(4.0, 30.0)
    du = clamp(int(u_span * 256 / max(grid_width - 1, 1)), 0, 1023)
    dv = clamp(int(v_span * 256 / max(grid_height - 1, 1)), 0, 1023)
    u0 = rng.randint(0, max(0, 63 * 256 - du * (grid_width - 1)))
    v0 = rng.randint(0, max(0, 31 * 256 - dv * (grid_height - 1)))
    config = Config(
        grid_width4=grid_width // 4, grid_height=grid_height,
        image_width=image_width, image_height=image_height,
        u0=min(u0, 0x3FFF), du=du, v0=min(v0, 0x3FFF), dv=dv, pose=pose,
        fx=fx, fy=fy, cx=cx, cy=cy, zmin=1, load_terrain=1)
    config.check()
    return config


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def read_hex(path):
    return [int(line.split("//")[0], 16) for line in path.read_text().splitlines()
            if line.split("//")[0].strip()]


def write_inputs(directory, config, terrain, image):
    directory.mkdir(parents=True, exist_ok=True)
    register_lines = [f"{addr:02x} {word:08x}" for addr, word in sorted(config.registers().items())]
    register_lines.append(f"{ADDR_CTRL:02x} {config.ctrl():08x}")
    write_lines(directory / "regs.hex", register_lines)
    write_lines(directory / "terrain.hex",
                [f"{terrain_beat(terrain, k):016x}" for k in range(TERRAIN_BEATS)])
    write_lines(directory / "image.hex", [f"{p:02x}" for row in image for p in row])


def write_frame(directory, config, terrain, image, phase_bits):
    cells = list(frame_cells(config, terrain, image, phase_bits))
    folded = fold(config)
    write_lines(directory / "fold.hex",
                [" ".join(hex_field(value, 32) for value in folded[name]) for name in "AUVH"])
    write_lines(directory / "cells.txt",
                ["# " + " ".join(f"{name}:{bits}" for name, bits in CELL_COLUMNS)] +
                [" ".join(hex_field(getattr(cell, name), bits) for name, bits in CELL_COLUMNS)
                 for cell in cells])
    frame_beats = beats(cell.pixel for cell in cells)
    write_lines(directory / "beats.hex", [f"{word:08x}" for word in frame_beats])

    summary = asdict(config)
    summary["phase_bits"] = phase_bits
    summary["cells"] = len(cells)
    summary["valid_cells"] = sum(cell.ok for cell in cells)
    summary["beats"] = len(frame_beats)
    (directory / "config.json").write_text(json.dumps(summary, indent=2) + "\n")
    return summary


BICUBIC_COLUMNS = (
    ("cell", 1), ("ok", 1), ("last", 1), ("phase_x", 7), ("phase_y", 7), ("sel_x", 8),
    ("sel_y", 8), ("rot_x", 3), ("rot_y", 1), ("rdata0", 64), ("rdata1", 64), ("pixel", 8),
)


def bicubic_cases(rng, count, phase_bits):
    """Filter cases with the bank words that a window at (ox, oy) reads."""
    top = (1 << phase_bits) - 1
    for n in range(count):
        width = rng.choice((4, 5, 7, 32, 100, 2048)) if n % 3 else rng.randint(4, 2048)
        height_ = rng.choice((4, 6, 31, 64, 2048)) if n % 5 else rng.randint(4, 2048)
        edge = n % 4
        x_int = rng.choice((-2, -1, 0, 1, 2, width - 3, width - 2, width - 1, width, width + 1)) \
            if edge else rng.randint(-2, width + 1)
        y_int = rng.choice((-2, -1, 0, 1, height_ - 2, height_ - 1, height_, height_ + 1)) \
            if edge >= 2 else rng.randint(-2, height_ + 1)
        phase_x = rng.choice((0, 1, top // 2, top - 1, top)) if n % 7 == 0 else rng.randint(0, top)
        phase_y = rng.choice((0, 1, top // 2, top - 1, top)) if n % 11 == 0 else rng.randint(0, top)
        ox = clamp(x_int - 1, 0, width - 4)
        oy = clamp(y_int - 1, 0, height_ - 4)
        sel_x = tap_selects(x_int, ox, width)
        sel_y = tap_selects(y_int, oy, height_)

        pattern = n % 9
        if pattern == 0:
            window = [[255 if (r + c) % 2 else 0 for c in range(4)] for r in range(4)]
        elif pattern == 1:
            window = [[0 if (r + c) % 2 else 255 for c in range(4)] for r in range(4)]
        elif pattern == 2:
            level = rng.choice((0, 255, rng.randint(0, 255)))
            window = [[level] * 4 for _ in range(4)]
        else:
            window = [[rng.randint(0, 255) for _ in range(4)] for _ in range(4)]

        cell = int(n % 23 != 5)
        ok = int(cell and n % 13 != 4)
        taps = window_taps(window, sel_x, sel_y)
        pixel = bicubic(taps, phase_x, phase_y, phase_bits) if ok else 0
        rdata0, rdata1 = bank_words(window, ox, oy)
        yield dict(cell=cell, ok=ok, last=int(n == count - 1), phase_x=phase_x, phase_y=phase_y,
                   sel_x=sel_x, sel_y=sel_y, rot_x=ox % 8, rot_y=oy % 2,
                   rdata0=rdata0, rdata1=rdata1, pixel=pixel)


# ------------------------------------------------------------------------------
# Self-check
# ------------------------------------------------------------------------------

def self_check():
    for bits in gen_tables.PHASE_BITS_RANGE:
        for phase in range(1 << bits):
            assert bicubic([[77] * 4] * 4, phase, phase, bits) == 77
    assert bicubic([[10, 20, 30, 40]] * 4, 0, 0, 6) == 20
    assert bicubic([[0] * 4] * 4, 0, 0, 7) == 1
    assert bicubic([[1] * 4] * 4, 0, 0, 7) == 1
    assert bicubic([[255, 0, 0, 255]] * 4, 64, 0, 7) == 1
    assert bicubic([[0, 255, 255, 0]] * 4, 64, 0, 7) == 255

    for z in (1, 2, 3, 255, 32768, 65535, 65536, 1 << 20, 3 << 28, (1 << 31) - 1):
        k, m, idx, r0, e, r = reciprocal(z)
        assert abs(r - 2**31 / m) <= 2, (z, r)

    rng = random.Random(1)
    for _ in range(200):
        window = [[rng.randint(0, 255) for _ in range(4)] for _ in range(4)]
        ox, oy = rng.randint(0, 2044), rng.randint(0, 2044)
        port0, port1 = bank_words(window, ox, oy)
        shift = (ox + 4 * oy) % 8
        for r in range(4):
            word = port1 if r < 2 else port0
            for c in range(4):
                byte = (shift + 4 * (r % 2) + c) % 8
                assert (word >> (8 * byte)) & 0xFF == window[r][c]

    terrain = random_terrain(rng, 3000)
    assert terrain_from_beats([terrain_beat(terrain, k) for k in range(TERRAIN_BEATS)]) == terrain
    print("orw_model: self-check passed")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

USAGE = """\
commands:
  check          run the model's own consistency checks
  frame          pixels of one frame from regs.hex, terrain.hex and image.hex
  random-frame   a random frame and every vector file of it
  bicubic        filter cases with bank words, for the resampler bench

files (hex, one item a line, no prefix):
  regs.hex     register writes as "AA DDDDDDDD", CTRL with START last
  terrain.hex  512 terrain fill beats of 64 bits
  image.hex    image pixels in row order, 2 digits each
  fold.hex     A', U', V' and H' as "x y z", 32 bits each
  cells.txt    one cell a line in walk order, after a '#' line naming the
               columns as name:bits (signed values in two's complement)
  beats.hex    expected output beats of 32 bits in stream order
  bicubic.txt  one case a line, after a '#' line naming the columns
"""


def main():
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of orw_engine.",
        formatter_class=argparse.RawDescriptionHelpFormatter, epilog=USAGE)
    parser.add_argument("--phase-bits", type=int, default=PHASE_BITS, choices=(5, 6, 7))
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("check")

    frame_parser = commands.add_parser("frame")
    frame_parser.add_argument("directory", type=Path,
                              help="folder with regs.hex, terrain.hex and image.hex")

    random_parser = commands.add_parser("random-frame")
    random_parser.add_argument("directory", type=Path)
    random_parser.add_argument("--seed", type=int, default=1)
    random_parser.add_argument("--grid", default="16x8", help="WIDTHxHEIGHT in cells")
    random_parser.add_argument("--image", default="160x120", help="WIDTHxHEIGHT in pixels")
    random_parser.add_argument("--scale", type=float, default=1.0, help="image pixels per cell")
    random_parser.add_argument("--heading", type=float, default=0.0, help="degrees")
    random_parser.add_argument("--margin", type=float, default=0.0,
                               help="footprint shift as a fraction of the image")

    bicubic_parser = commands.add_parser("bicubic")
    bicubic_parser.add_argument("file", type=Path)
    bicubic_parser.add_argument("--seed", type=int, default=1)
    bicubic_parser.add_argument("--count", type=int, default=2000)

    args = parser.parse_args()

    if args.command == "check":
        self_check()

    elif args.command == "frame":
        registers, ctrl = {}, 1
        for line in (args.directory / "regs.hex").read_text().split("\n"):
            if line.strip():
                addr, word = (int(field, 16) for field in line.split()[:2])
                if addr == ADDR_CTRL:
                    ctrl = word
                else:
                    registers[addr] = word
        config = Config.from_registers(registers, ctrl)
        terrain = terrain_from_beats(read_hex(args.directory / "terrain.hex"))
        pixels = read_hex(args.directory / "image.hex")
        width = config.image_width
        image = [pixels[y * width:(y + 1) * width] for y in range(config.image_height)]
        summary = write_frame(args.directory, config, terrain, image, args.phase_bits)
        print(f"orw_model: {summary['beats']} beats, {summary['valid_cells']} of "
              f"{summary['cells']} cells valid")

    elif args.command == "random-frame":
        rng = random.Random(args.seed)
        grid_width, grid_height = (int(value) for value in args.grid.split("x"))
        image_width, image_height = (int(value) for value in args.image.split("x"))
        if grid_width % 4:
            parser.error("the grid width must be a multiple of 4")
        config = random_config(rng, grid_width, grid_height, image_width, image_height,
                               args.scale, args.heading, margin=args.margin)
        terrain = random_terrain(rng, 2000)
        image = random_image(rng, image_width, image_height)
        write_inputs(args.directory, config, terrain, image)
        summary = write_frame(args.directory, config, terrain, image, args.phase_bits)
        print(f"orw_model: {summary['beats']} beats, {summary['valid_cells']} of "
              f"{summary['cells']} cells valid")

    elif args.command == "bicubic":
        rng = random.Random(args.seed)
        lines = ["# " + " ".join(name for name, _ in BICUBIC_COLUMNS)]
        for case in bicubic_cases(rng, args.count, args.phase_bits):
            lines.append(" ".join(hex_field(case[name], bits) for name, bits in BICUBIC_COLUMNS))
        args.file.parent.mkdir(parents=True, exist_ok=True)
        write_lines(args.file, lines)
        print(f"orw_model: {args.count} bicubic cases")


if __name__ == "__main__":
    main()
