#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# itapua_vr_model.py
# Bit-exact reference model of the visibility resolver
# -----------------------------------------------------------------------------

import sys
from collections import Counter, namedtuple

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

TILE_SIZE           = 32
LANES               = 8
BANDS               = 4
ROW_HEIGHT          = 256
BAND_HEIGHT         = 2048
EDGE_CAPACITY       = 512
ACTIVE_SLOTS        = 24
PIXELS_PER_CROSSING = 4
FULL_AREA           = 65536
INVERSE_MAX         = (1 << 20) - 1

KIND_CONFIG   = 0
KIND_PATH     = 1
KIND_EDGES    = 2
KIND_RESERVED = 3

FLAG_RESERVED_KIND   = 0
FLAG_DUPLICATE_ORDER = 1
FLAG_MISSING_ORDER   = 2
FLAG_EDGE_OVERFLOW   = 3
FLAG_COUNT_MISMATCH  = 4
FLAG_ACTIVE_OVERFLOW = 5
FLAG_MISSING_CONFIG  = 6
FLAG_FULL_COVERAGE   = 8

IN_WORD_DIGITS  = 34
OUT_WORD_DIGITS = 38
IN_END          = 1 << 135
OUT_END         = 1 << 151

Edge      = namedtuple("Edge", "x0 ys ye slope winding")
Path      = namedtuple("Path", "order fill opaque edges")
Broadcast = namedtuple("Broadcast", "x slope inverse y0 y1 winding")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Record fields
# -----------------------------------------------------------------------------

def decode_edge(word):
    return Edge(x0=signed(word, 16),
                ys=(word >> 16) & 0x3FFF,
                ye=(word >> 30) & 0x3FFF,
                slope=signed(word >> 44, 19),
                winding=(word >> 63) & 1)


def encode_edge(edge):
    return ((edge.x0 & 0xFFFF)
            | edge.ys << 16
            | edge.ye << 30
            | (edge.slope & 0x7FFFF) << 44
            | edge.winding << 63)


def encode_path(order, fill, opaque, edge_count):
    return order | fill << 8 | opaque << 9 | edge_count << 10


def edge_beats(edges):
    words = [encode_edge(edge) for edge in edges]
    if len(words) % 2:
        words.append(0)
    return [words[index] | words[index + 1] << 64 for index in range(0, len(words), 2)]


# -----------------------------------------------------------------------------
# Loader
# -----------------------------------------------------------------------------

def split_tiles(beats):
    tiles, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            tiles.append(current)
            current = []
    return tiles


def load_tile(beats):
    tag = 0
    flags = 0
    paths = {}
    stored = 0
    target = None
    remaining = 0

    for index, (data, kind, _last) in enumerate(beats):
        if index == 0 and kind != KIND_CONFIG:
            flags |= 1 << FLAG_MISSING_CONFIG

        if kind == KIND_RESERVED:
            flags |= 1 << FLAG_RESERVED_KIND

        elif kind == KIND_CONFIG:
            if index == 0:
                tag = data & 0xFFFFFFFF
            else:
                flags |= 1 << FLAG_COUNT_MISMATCH

        elif kind == KIND_PATH:
            if remaining:
                flags |= 1 << FLAG_COUNT_MISMATCH
            order = data & 0xFF
            remaining = (data >> 10) & 0x3FF
            if order in paths:
                flags |= 1 << FLAG_DUPLICATE_ORDER
                target = None
            else:
                paths[order] = Path(order, (data >> 8) & 1, (data >> 9) & 1, [])
                target = paths[order].edges

        else:
            if not remaining:
                flags |= 1 << FLAG_COUNT_MISMATCH
                continue
            for half in range(min(2, remaining)):
                remaining -= 1
                if target is None:
                    continue
                if stored == EDGE_CAPACITY:
                    flags |= 1 << FLAG_EDGE_OVERFLOW
                    continue
                target.append(decode_edge(data >> (64 * half)))
                stored += 1

    if remaining:
        flags |= 1 << FLAG_COUNT_MISMATCH
    if paths and len(paths) <= max(paths):
        flags |= 1 << FLAG_MISSING_ORDER
    return tag, flags, [paths[order] for order in sorted(paths)]


# -----------------------------------------------------------------------------
# Broadcast values and row crossing
# -----------------------------------------------------------------------------

def broadcast_values(edge, top):
    magnitude = abs(edge.slope)
    inverse = min(INVERSE_MAX, (1 << 24) // magnitude) if magnitude else INVERSE_MAX
    return Broadcast(x=(edge.x0 << 4) + ((edge.slope * (top - edge.ys)) >> 8),
                     slope=edge.slope,
                     inverse=inverse,
                     y0=max(edge.ys, top) - top,
                     y1=min(edge.ye, top + BAND_HEIGHT) - top,
                     winding=edge.winding)


def cross_row(broadcast, lane, accumulator):
    """Add one crossing to the lane's accumulator. Returns the columns
    written, or None when the band extent misses the lane's row."""
    row_top = ROW_HEIGHT * lane
    ya = max(broadcast.y0, row_top)
    yb = min(broadcast.y1, row_top + ROW_HEIGHT)
    if ya >= yb:
        return None

    xa = (broadcast.x * 256 + broadcast.slope * ya) >> 12
    xb = (broadcast.x * 256 + broadcast.slope * yb) >> 12
    dy = yb - ya
    xl, xr = min(xa, xb), max(xa, xb)
    sign = -1 if broadcast.winding else 1

    def height(position):
        return min(dy, (min(position - xl, 65535) * broadcast.inverse) >> 12)

    # Columns touched
    c0 = xl >> 8
    c1 = (xr - 1) >> 8 if xr > xl else c0
    if c0 > TILE_SIZE - 1:
        return 0
    if c1 < 0:
        accumulator[0] += sign * dy * 256
        return 0
    if xl < 0:
        accumulator[0] += sign * height(0) * 256
    first, last = max(c0, 0), min(c1, TILE_SIZE - 1)

    # Area and cover carry
    for column in range(first, last + 1):
        left, right = 256 * column, 256 * column + 256
        xe, xx = max(xl, left), min(xr, right)
        h_in = 0 if xl >= left else height(left)
        h_out = dy if xr <= right else height(right)
        dyc = h_out - h_in
        area = (dyc * (2 * right - xe - xx)) >> 1
        accumulator[column] += sign * area
        accumulator[column + 1] += sign * (256 * dyc - area)
    return last - first + 1


# -----------------------------------------------------------------------------
# Resolve
# -----------------------------------------------------------------------------

def resolve_row(accumulator, fill, opaque, visibility):
    pixels = []
    total = 0
    for column in range(TILE_SIZE):
        total += accumulator[column]
        magnitude = abs(total)
        if fill:
            wrapped = magnitude % (2 * FULL_AREA)
            area = wrapped if wrapped <= FULL_AREA else 2 * FULL_AREA - wrapped
        else:
            area = min(magnitude, FULL_AREA)
        coverage = min(255, (area * 255 + 32768) >> 16)
        visible = min(coverage, visibility[column])
        if opaque:
            visibility[column] -= visible
        pixels.append(visible)
    return pixels


def pack_pixels(pixels):
    return sum(value << (8 * index) for index, value in enumerate(pixels))


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

def run_tile(beats):
    """The full-coverage stop is not modelled. It changes no row, and the
    generator rejects tiles where it could change flag 5, so only
    edge_broadcasts differs from the RTL when flag 8 is set."""
    tag, flags, paths = load_tile(beats)
    visibility = [[255] * TILE_SIZE for _ in range(TILE_SIZE)]
    stats = Counter(input_beats=len(beats), paths=len(paths))
    output = []

    for path in paths:
        active = []
        pending = 0
        for band in range(BANDS):
            top = BAND_HEIGHT * band

            # Add edges starting in the band
            while pending < len(path.edges) and path.edges[pending].ys >> 11 <= band:
                edge = path.edges[pending]
                pending += 1
                if min(edge.ye, top + BAND_HEIGHT) <= max(edge.ys, top):
                    continue
                if len(active) == ACTIVE_SLOTS:
                    flags |= 1 << FLAG_ACTIVE_OVERFLOW
                    if not any(map(any, visibility)):
                        stats["overflow_after_full"] += 1
                    continue
                active.append(edge)
            if not active:
                continue

            # Broadcast and crossings
            accumulators = [[0] * (TILE_SIZE + 1) for _ in range(LANES)]
            lane_cycles = [0] * LANES
            for edge in active:
                broadcast = broadcast_values(edge, top)
                for lane in range(LANES):
                    width = cross_row(broadcast, lane, accumulators[lane])
                    if width is not None:
                        stats["crossings"] += 1
                        stats["columns"] += width
                        stats["widest"] = max(stats["widest"], width)
                    lane_cycles[lane] += max(1, -(-(width or 0) // PIXELS_PER_CROSSING))
            stats["edges"] += len(active)
            stats["path_bands"] += 1
            stats["lane_cycles"] += max(lane_cycles)
            active = [edge for edge in active if edge.ye > top + BAND_HEIGHT]

            # Path-band end
            for lane in range(LANES):
                row = 8 * band + lane
                pixels = resolve_row(accumulators[lane], path.fill, path.opaque, visibility[row])
                if any(pixels):
                    for half in range(2):
                        user = path.order | row << 8 | half << 13
                        output.append((pack_pixels(pixels[16 * half:16 * half + 16]), user, False))

    if not any(map(any, visibility)):
        flags |= 1 << FLAG_FULL_COVERAGE
    stats["pixel_beats"] = len(output)
    status = flags | tag << 32 | min(stats["edges"], 0xFFFF) << 64
    output.append((status, 1 << 14, True))
    return output, stats


def run(beats):
    return [run_tile(tile) for tile in split_tiles(beats)]


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_words(file_name, end_bit):
    words = []
    with open(file_name) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word >> end_bit:
                return words
            words.append(word)
    raise ValueError(f"{file_name}: no end marker")


def read_input(file_name):
    return [(word & ((1 << 128) - 1), (word >> 128) & 3, bool(word >> 130 & 1))
            for word in read_words(file_name, 135)]


def read_output(file_name):
    return [(word & ((1 << 128) - 1), (word >> 128) & 0xFFFF, bool(word >> 144 & 1))
            for word in read_words(file_name, 151)]


def write_words(file_name, words, digits, end, header):
    with open(file_name, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
        handle.write(f"{end:0{digits}x}\n")


def write_input(file_name, beats, header):
    words = [data | kind << 128 | int(last) << 130 for data, kind, last in beats]
    write_words(file_name, words, IN_WORD_DIGITS, IN_END, header)


def write_output(file_name, beats, header):
    words = [data | user << 128 | int(last) << 144 for data, user, last in beats]
    write_words(file_name, words, OUT_WORD_DIGITS, OUT_END, header)


def main(arguments):
    if len(arguments) not in (1, 2) or not arguments[0].endswith(".in.hex"):
        sys.exit("usage: itapua_vr_model.py NAME.in.hex [NAME.out.hex]")
    source = arguments[0]
    target = arguments[1] if len(arguments) == 2 else source[:-len(".in.hex")] + ".out.hex"
    results = run(read_input(source))
    write_output(target, [beat for output, _ in results for beat in output],
                 "expected beats from model/itapua_vr_model.py")
    print(f"{source}: {len(results)} tiles written to {target}")


if __name__ == "__main__":
    main(sys.argv[1:])
