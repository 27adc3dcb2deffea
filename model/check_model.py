#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py
# Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import sys

import itapua_vr_model as model
from itapua_vr_model import Edge, KIND_CONFIG, KIND_EDGES, KIND_PATH

TAG = 0x600DCAFE


def tile_beats(paths):
    beats = [(TAG, KIND_CONFIG, False)]
    for order, fill, opaque, edges in paths:
        beats.append((model.encode_path(order, fill, opaque, len(edges)), KIND_PATH, False))
        beats += [(word, KIND_EDGES, False) for word in model.edge_beats(edges)]
    data, kind, _ = beats[-1]
    return beats[:-1] + [(data, kind, True)]


def resolve(paths):
    """Pixels by (order, row), and the status beat."""
    (output, _), = model.run(tile_beats(paths))
    images = {}
    for data, user, last in output[:-1]:
        row = images.setdefault((user & 0xFF, (user >> 8) & 0x1F), [0] * 32)
        half = (user >> 13) & 1
        for index in range(16):
            row[16 * half + index] = (data >> (8 * index)) & 0xFF
    return images, output[-1][0]


def row_pair(left, right, row):
    """Vertical edges at left and right pixels over one row."""
    return [Edge(int(256 * left), 256 * row, 256 * row + 256, 0, 0),
            Edge(int(256 * right), 256 * row, 256 * row + 256, 0, 1)]


def expect(name, actual, wanted):
    if actual != wanted:
        sys.exit(f"FAIL {name}: got {actual}, expected {wanted}")
    print(f"pass {name}")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# One full pixel
images, status = resolve([(0, 0, 0, row_pair(5, 6, 3))])
expect("one pixel rows", list(images), [(0, 3)])
expect("one pixel value", images[0, 3], [0] * 5 + [255] + [0] * 26)
expect("status tag and broadcasts", (status >> 32) & 0xFFFFFFFFFFFF, 2 << 32 | TAG)

# Half-pixel rectangle, floor(32768 * 255 / 65536 + 1/2)
images, _ = resolve([(0, 0, 0, row_pair(5, 5.5, 3))])
expect("half pixel", images[0, 3][5], 128)

# Overlapping rectangles under both rules
overlap = row_pair(2, 10, 0) + row_pair(6, 14, 0)
images, _ = resolve([(0, 1, 0, overlap), (1, 0, 0, overlap)])
expect("even-odd overlap", images[0, 0][:16], [0, 0] + [255] * 4 + [0] * 4 + [255] * 4 + [0, 0])
expect("nonzero overlap", images[1, 0][:16], [0, 0] + [255] * 12 + [0, 0])

# Opaque path hides a later one
full_tile = [Edge(0, 0, 8192, 0, 0), Edge(32 * 256, 0, 8192, 0, 1)]
images, status = resolve([(0, 0, 1, full_tile), (1, 0, 0, row_pair(3, 9, 7))])
expect("hidden path rows", sorted({order for order, _ in images}), [0])
expect("full coverage flag", status & 0x1FF, 1 << model.FLAG_FULL_COVERAGE)

# Crossing from 10.75 to 14.25 writes five columns
accumulator = [0] * 33
edge = Edge(int(10.75 * 256), 0, 256, int(3.5 * 4096), 0)
width = model.cross_row(model.broadcast_values(edge, 0), 0, accumulator)
expect("crossing width", width, 5)
expect("crossing area sum", sum(accumulator), 256 * 256)

print("model checks passed")
