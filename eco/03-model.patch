ECO 1: row_beats in the reference model and the case generator, largest case

diff --git a/model/check_model.py b/model/check_model.py
index 44d70050d954e2c78339551fc658b9f5f2d76221..530fe9f7368d2509da90a08d735bf76146eb02d3 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -54,6 +54,7 @@ images, status = resolve([(0, 0, 0, row_pair(5, 6, 3))])
 expect("one pixel rows", list(images), [(0, 3)])
 expect("one pixel value", images[0, 3], [0] * 5 + [255] + [0] * 26)
 expect("status tag and broadcasts", (status >> 32) & 0xFFFFFFFFFFFF, 2 << 32 | TAG)
+expect("status row beats", status >> 112, 2)
 
 # Half-pixel rectangle, floor(32768 * 255 / 65536 + 1/2)
 images, _ = resolve([(0, 0, 0, row_pair(5, 5.5, 3))])
@@ -70,6 +71,7 @@ full_tile = [Edge(0, 0, 8192, 0, 0), Edge(32 * 256, 0, 8192, 0, 1)]
 images, status = resolve([(0, 0, 1, full_tile), (1, 0, 0, row_pair(3, 9, 7))])
 expect("hidden path rows", sorted({order for order, _ in images}), [0])
 expect("full coverage flag", status & 0x1FF, 1 << model.FLAG_FULL_COVERAGE)
+expect("hidden path row beats", status >> 112, 64)
 
 # Crossing from 10.75 to 14.25 writes five columns
 accumulator = [0] * 33
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c51b914f07ca2c6bce592a7550babd9549bd232d..4489f25c145e1d022e715269600dc94fb9b2feef 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -402,6 +402,21 @@ def interlock():
     return case
 
 
+def largest():
+    case = Case("largest", 113)
+
+    # 256 clear paths from the 512 stored edges, each visible on every row,
+    # give the largest row_beats of a tile
+    shapes = []
+    for order in range(256):
+        left = case.random.randint(0, 112) / 4
+        right = min(32, left + case.random.randint(4, 16) / 4)
+        shapes.append((order, order % 2, 0, rectangle(left, right, 0, 32)))
+    case.random.shuffle(shapes)
+    case.tile(shapes)
+    return case
+
+
 # -----------------------------------------------------------------------------
 # Random and workload cases
 # -----------------------------------------------------------------------------
@@ -487,6 +502,12 @@ def edges_to_full(beats):
     """Edges broadcast up to the path-band that hides the last pixel, or
     None when the tile is never fully covered. The tile is cut after each
     path-band in turn and run again through the model."""
+    # A cut tile never hides more than the whole tile, so an uncovered tile
+    # needs no cuts
+    output, _ = model.run_tile(beats)
+    if not output[-1][0] >> model.FLAG_FULL_COVERAGE & 1:
+        return None
+
     tag, _, paths = model.load_tile(beats)
     for index, path in enumerate(paths):
         for band in range(model.BANDS):
@@ -551,7 +572,7 @@ def main(arguments):
     directory.mkdir(parents=True, exist_ok=True)
     cases = [basic(), widths(), errors(), fullstop(), banks(), order(), empty(),
              paths(), rules(), random_case("random_a", 201), random_case("random_b", 202), workload(),
-             backlog(), interlock()]
+             backlog(), interlock(), largest()]
 
     print(f"{'case':10s} {'tiles':>5s} {'in':>5s} {'out':>5s} {'rows':>5s} "
           f"{'edges':>6s} {'cross':>6s} {'cols':>6s} {'cycles':>7s}  flags")
diff --git a/model/itapua_vr_model.py b/model/itapua_vr_model.py
index b88714dd93165089c7f40f98e26aaf587a0fd1e2..efd2ab9a5492f7bf2edb9ebd8decc00f7c402343 100644
--- a/model/itapua_vr_model.py
+++ b/model/itapua_vr_model.py
@@ -298,7 +298,7 @@ def run_tile(beats):
     if not any(map(any, visibility)):
         flags |= 1 << FLAG_FULL_COVERAGE
     stats["pixel_beats"] = len(output)
-    status = flags | tag << 32 | min(stats["edges"], 0xFFFF) << 64
+    status = flags | tag << 32 | min(stats["edges"], 0xFFFF) << 64 | len(output) << 112
     output.append((status, 1 << 14, True))
     return output, stats
 
