# ---------------------------------------------------------------------------
# warp_model.py  Bit-exact reference model of the warp datapath
# ---------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field
from typing import Optional

LANES = 4
COEFFICIENTS = "ABCDEFGHI"
PIXEL_MASK = (1 << 30) - 1
WORD_MASK = (1 << 32) - 1

# Stages between stepping and the tag check, and the cycles from stepping
# to leaving of a group that neither splits nor waits
FRONT_STAGES = 6
HIT_CYCLES = 11

TILE_WIDTH = 12
TILE_HEIGHT = 8
BEAT_PIXELS = 4
BEAT_BYTES = 16

# ---------------------------------------------------------------------------
# Register set
# ---------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap40(value):
    return signed(value, 40)


@dataclass
class Registers:
    base: int
    stride: int
    src_width: int
    src_height: int
    panel_width: int
    panel_height: int
    border: int
    coef: dict = field(default_factory=dict)

    @classmethod
    def from_words(cls, words):
        coef = {name: signed(words[5 + n], 32) for n, name in enumerate(COEFFICIENTS)}
        return cls(base=words[0] & 0xFFFFFFF0,
                   stride=words[1] & 0xFFF0,
                   src_width=words[2] & 0xFFF,
                   src_height=(words[2] >> 16) & 0xFFF,
                   panel_width=words[3] & 0xFFF,
                   panel_height=(words[3] >> 16) & 0xFFF,
                   border=words[4] & PIXEL_MASK,
                   coef=coef)

    def words(self):
        head = [self.base,
                self.stride,
                (self.src_height << 16) | self.src_width,
                (self.panel_height << 16) | self.panel_width,
                self.border]
        return head + [self.coef[name] & WORD_MASK for name in COEFFICIENTS]


# ---------------------------------------------------------------------------
# Source image
# ---------------------------------------------------------------------------


def source_word(x, y, seed, kind=0):
    if kind == 1:
        red = (4 * x + y) % 1024
        green = (x + 4 * y) % 1024
        blue = (x ^ y ^ seed) % 1024
        return (2 << 30) | (red << 20) | (green << 10) | blue
    h = ((x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ (seed * 0xC2B2AE3D)) & WORD_MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & WORD_MASK
    h ^= h >> 12
    return h


def source_image(seed, kind=0):
    return lambda x, y: source_word(x, y, seed, kind)


# ---------------------------------------------------------------------------
# Stepping
# ---------------------------------------------------------------------------


def step_frame(regs):
    """Yield (x, y, U, V, W) in raster order as the lane accumulators give them."""
    coef = regs.coef
    step_x = (coef["A"], coef["D"], coef["G"])
    step_y = (coef["B"], coef["E"], coef["H"])
    start = (coef["C"] << 8, coef["F"] << 8, coef["I"] << 8)

    line = [[wrap40(origin + lane * step) for origin, step in zip(start, step_x)]
            for lane in range(LANES)]
    pixel = [[0, 0, 0] for lane in range(LANES)]

    for y in range(regs.panel_height):
        for group in range(regs.panel_width // LANES):
            for lane in range(LANES):
                if group == 0:
                    value = line[lane]
                    line[lane] = [wrap40(acc + step) for acc, step in zip(value, step_y)]
                else:
                    value = pixel[lane]
                pixel[lane] = [wrap40(acc + 4 * step) for acc, step in zip(value, step_x)]
                yield (LANES * group + lane, y, value[0], value[1], value[2])


# ---------------------------------------------------------------------------
# Reciprocal and projection
# ---------------------------------------------------------------------------


def leading_one(w):
    return w.bit_length() - 1


def normalize(u, v, w, k):
    if k >= 19:
        shift = k - 19
        return w >> shift, u >> shift, v >> shift
    shift = 19 - k
    return w << shift, u << shift, v << shift


def seed_entry(index):
    t0 = (1 << 20) // (32 + index)
    t1 = t0 - (1 << 20) // (33 + index)
    return t0, t1


SEED_TABLE = [seed_entry(index) for index in range(32)]


def seed(m):
    index = (m >> 14) & 31
    fraction = (m >> 6) & 255
    t0, t1 = SEED_TABLE[index]
    return t0 - ((t1 * fraction) >> 8)


def refine(m, y0):
    p = m * y0
    e = (1 << 35) - p
    return (y0 * (e >> 12)) >> 15


def project(s, r):
    return (s * r + (1 << 34)) >> 35


def aligned_in_range(s):
    return -(1 << 32) <= s < (1 << 32)


# ---------------------------------------------------------------------------
# Window and clamping
# ---------------------------------------------------------------------------


def inside_window(u64, v64, width, height):
    return 0 <= u64 < 64 * width and 0 <= v64 < 64 * height


def window(u64, v64, width, height):
    x0 = u64 >> 6
    y0 = v64 >> 6
    x1 = min(x0 + 1, width - 1)
    y1 = min(y0 + 1, height - 1)
    return x0, y0, x1, y1, u64 & 63, v64 & 63


# ---------------------------------------------------------------------------
# Bilinear interpolation
# ---------------------------------------------------------------------------


def interpolate(p00, p10, p01, p11, fx, fy):
    out = 0
    for shift in (20, 10, 0):
        c00 = (p00 >> shift) & 1023
        c10 = (p10 >> shift) & 1023
        c01 = (p01 >> shift) & 1023
        c11 = (p11 >> shift) & 1023
        top = c00 * (64 - fx) + c10 * fx
        bottom = c01 * (64 - fx) + c11 * fx
        out |= ((top * (64 - fy) + bottom * fy + 2048) >> 12) << shift
    return out


# ---------------------------------------------------------------------------
# Per-pixel trace
# ---------------------------------------------------------------------------


@dataclass(slots=True)
class Trace:
    x: int
    y: int
    U: int
    V: int
    W: int
    k: Optional[int] = None
    M: Optional[int] = None
    Us: Optional[int] = None
    Vs: Optional[int] = None
    Y0: Optional[int] = None
    R: Optional[int] = None
    u64: Optional[int] = None
    v64: Optional[int] = None
    x0: Optional[int] = None
    y0: Optional[int] = None
    x1: Optional[int] = None
    y1: Optional[int] = None
    fx: Optional[int] = None
    fy: Optional[int] = None
    border: bool = True
    cause: str = ""

    def pixels(self):
        return ((self.x0, self.y0), (self.x1, self.y0),
                (self.x0, self.y1), (self.x1, self.y1))


def trace_pixel(regs, x, y, u, v, w):
    trace = Trace(x, y, u, v, w)

    # denominator
    if w <= 0:
        trace.cause = "denominator"
        return trace

    # normalization
    trace.k = leading_one(w)
    trace.M, trace.Us, trace.Vs = normalize(u, v, w, trace.k)

    # reciprocal
    trace.Y0 = seed(trace.M)
    trace.R = refine(trace.M, trace.Y0)

    if not (aligned_in_range(trace.Us) and aligned_in_range(trace.Vs)):
        trace.cause = "overflow"
        return trace

    # projection
    trace.u64 = project(trace.Us, trace.R)
    trace.v64 = project(trace.Vs, trace.R)

    # window
    if not inside_window(trace.u64, trace.v64, regs.src_width, regs.src_height):
        trace.cause = "window"
        return trace
    (trace.x0, trace.y0, trace.x1, trace.y1,
     trace.fx, trace.fy) = window(trace.u64, trace.v64, regs.src_width, regs.src_height)
    trace.border = False
    return trace


def trace_frame(regs):
    return [trace_pixel(regs, *stepped) for stepped in step_frame(regs)]


# ---------------------------------------------------------------------------
# Output frame
# ---------------------------------------------------------------------------


def render(regs, traces, source):
    """Output pixels in raster order; source(x, y) gives the memory word."""
    cache = {}

    def fetch(x, y):
        key = (x, y)
        if key not in cache:
            cache[key] = source(x, y) & PIXEL_MASK
        return cache[key]

    frame = []
    for trace in traces:
        if trace.border:
            frame.append(regs.border & PIXEL_MASK)
        else:
            corners = [fetch(px, py) for px, py in trace.pixels()]
            frame.append(interpolate(*corners, trace.fx, trace.fy))
    return frame


def render_frame(regs, source):
    return render(regs, trace_frame(regs), source)


# ---------------------------------------------------------------------------
# Tag-stage issue parts
# ---------------------------------------------------------------------------


def bank(x, y):
    return (x % 6) + 6 * (y % 2)


def issue_parts(lanes):
    """Count the parts of one group under the tag-stage rule, all tiles resident."""
    remaining = list(lanes)
    parts = 0
    forced = 0
    while remaining:
        inside = [lane for lane in remaining if not lane.border]
        if inside:
            tile_x = min(lane.x0 // TILE_WIDTH for lane in inside)
            tile_y = min(lane.y0 // TILE_HEIGHT for lane in inside)
        taken = 0
        words = {}
        for lane in remaining:
            if not lane.border:
                needed = {}
                fits = True
                for px, py in lane.pixels():
                    if px // TILE_WIDTH - tile_x not in (0, 1):
                        fits = False
                    if py // TILE_HEIGHT - tile_y not in (0, 1):
                        fits = False
                    needed[bank(px, py)] = (px, py)
                for number, pixel in needed.items():
                    if words.get(number, pixel) != pixel:
                        fits = False
                if not fits:
                    break
                words.update(needed)
            taken += 1
        # The set starts at the smallest tile, so a first lane can miss it
        # when coordinates decrease along the group. It is issued alone.
        if taken == 0:
            forced += 1
            taken = 1
        parts += 1
        remaining = remaining[taken:]
    return parts, forced


# ---------------------------------------------------------------------------
# Frame figures
# ---------------------------------------------------------------------------


def row_beats(tile_x, width):
    pixels = min(TILE_WIDTH, width - tile_x * TILE_WIDTH)
    return (pixels + BEAT_PIXELS - 1) // BEAT_PIXELS


def crosses_4k(start, beats):
    return start // 4096 != (start + BEAT_BYTES * beats - 1) // 4096


def frame_report(regs, traces):
    width = regs.panel_width
    report = {
        "pixels": len(traces),
        "inside": 0,
        "denominator": 0,
        "overflow": 0,
        "window": 0,
        "small_k": 0,
        "clamped": 0,
    }

    # lane classes
    for trace in traces:
        if trace.border:
            report[trace.cause] += 1
        else:
            report["inside"] += 1
            if trace.x1 == trace.x0 or trace.y1 == trace.y0:
                report["clamped"] += 1
        if trace.k is not None and trace.k < 19:
            report["small_k"] += 1

    # tiles and tile rows
    tiles = set()
    tile_rows = set()
    for trace in traces:
        if not trace.border:
            for px, py in trace.pixels():
                tiles.add((px // TILE_WIDTH, py // TILE_HEIGHT))
                tile_rows.add((px // TILE_WIDTH, py))
    report["tiles"] = len(tiles)
    report["tile_rows"] = len(tile_rows)
    report["beats"] = sum(row_beats(tx, regs.src_width) for tx, py in tile_rows)
    report["bursts_across_4k"] = sum(
        crosses_4k(regs.base + py * regs.stride + 48 * tx, row_beats(tx, regs.src_width))
        for tx, py in tile_rows)

    # source step along x
    step_exact = 0.0
    step_u64 = 0
    for left, right in zip(traces, traces[1:]):
        if left.y != right.y or left.border or right.border:
            continue
        step_exact = max(step_exact, abs(right.U / right.W - left.U / left.W))
        step_u64 = max(step_u64, abs(right.u64 - left.u64))
    report["step_exact"] = step_exact
    report["step_u64"] = step_u64 / 64

    # border lines
    lines = [all(trace.border for trace in traces[y * width:(y + 1) * width])
             for y in range(regs.panel_height)]
    leading = next((n for n, flag in enumerate(lines) if not flag), len(lines))
    trailing = next((n for n, flag in enumerate(reversed(lines)) if not flag), len(lines))
    report["border_lines"] = sum(lines)
    report["border_lines_top"] = leading
    report["border_lines_bottom"] = trailing if leading < len(lines) else 0

    # groups that split
    wide = 0
    split = 0
    extra = 0
    forced = 0
    extras = []
    for start in range(0, len(traces), LANES):
        group = traces[start:start + LANES]
        inside = [trace for trace in group if not trace.border]
        if inside:
            columns = max(t.x1 for t in inside) - min(t.x0 for t in inside) + 1
            tile_columns = max(t.x1 // TILE_WIDTH for t in inside) - min(t.x0 // TILE_WIDTH for t in inside)
            tile_lines = max(t.y1 // TILE_HEIGHT for t in inside) - min(t.y0 // TILE_HEIGHT for t in inside)
            if columns > 6 or tile_columns > 1 or tile_lines > 1:
                wide += 1
        parts, alone = issue_parts(group)
        extras.append(parts - 1)
        if parts > 1:
            split += 1
            extra += parts - 1
        forced += alone
    report["groups"] = len(traces) // LANES
    report["groups_wide"] = wide
    report["groups_split"] = split
    report["extra_parts"] = extra
    report["forced_parts"] = forced

    # splits a group meets in the front end, its own and those of the groups
    # ahead of it, and the hit latency that they give with every tile resident
    span = FRONT_STAGES + 1
    report["split_window"] = max((sum(extras[n:n + span]) for n in range(len(extras))), default=0)
    report["hit_latency"] = HIT_CYCLES + report["split_window"]
    return report


# ---------------------------------------------------------------------------
# Pixel trace from a case file
# ---------------------------------------------------------------------------


def read_words(path):
    with open(path) as stream:
        return [int(line.split()[0], 16) for line in stream
                if line.strip() and not line.startswith("//")]


def main(arguments):
    if len(arguments) < 3 or len(arguments) % 2 == 0:
        print("usage: warp_model.py CASE.cfg.hex X Y [X Y ...]", file=sys.stderr)
        return 2
    words = read_words(arguments[0])
    regs = Registers.from_words(words)
    source = source_image(words[16], words[14])
    traces = trace_frame(regs)
    for x, y in zip(arguments[1::2], arguments[2::2]):
        trace = traces[int(y) * regs.panel_width + int(x)]
        print(trace)
        print(f"pixel 0x{render(regs, [trace], source)[0]:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
