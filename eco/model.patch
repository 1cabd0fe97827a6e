diff -ru a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -72,10 +72,14 @@
     return tuple(outputs)
 
 
-def update(taps, error, xr, yr, mu):
+# Taps Hxx and Hxy form the X output row, Hyx and Hyy the Y row. A held row keeps its taps.
+def update(taps, error, xr, yr, mu, held=(0, 0)):
     pairs = ((error[0], xr), (error[0], yr), (error[1], xr), (error[1], yr))
     result = []
-    for tap, (e, q) in zip(taps, pairs):
+    for index, (tap, (e, q)) in enumerate(zip(taps, pairs)):
+        if held[index // 2]:
+            result.append(tap)
+            continue
         gradient = cmul(e, (q[0], -q[1]))
         result.append((sat(tap[0] + rnd(gradient[0], mu), 16), sat(tap[1] + rnd(gradient[1], mu), 16)))
     return tuple(result)
@@ -83,7 +87,8 @@
 
 # BLOCK SIMULATION
 
-def simulate(preset, slope, slice_number, mu, rotate_en, adapt_en, blocks, errors):
+# holds[n] gives (hold_x, hold_y) for error block n: a row held at any time during that block.
+def simulate(preset, slope, slice_number, mu, rotate_en, adapt_en, blocks, errors, holds=None):
     taps = [tuple(tuple(tap) for tap in bin_taps) for bin_taps in preset]
     angles = [sincos(phase(slope, slice_number, j) if rotate_en else 0) for j in range(SHARE)]
     rotated = []
@@ -98,7 +103,8 @@
 
         n = m - ERROR_DISTANCE
         if adapt_en and 0 <= n < len(errors) and errors[n] is not None:
-            taps = [update(taps[j], errors[n][j], *rotated[n][j], mu) for j in range(SHARE)]
+            held = holds[n] if holds else (0, 0)
+            taps = [update(taps[j], errors[n][j], *rotated[n][j], mu, held) for j in range(SHARE)]
 
     return outputs, taps
 
diff -ru a/model/test_feq_model.py b/model/test_feq_model.py
--- a/model/test_feq_model.py
+++ b/model/test_feq_model.py
@@ -224,6 +224,34 @@
     assert final == [model.update(preset[j], error[j], *rotated[1][j], mu) for j in range(model.SHARE)]
 
 
+@test
+def row_hold_keeps_its_taps():
+    rng = random.Random(5)
+    preset = [[(rng.randint(8000, 24000), rng.randint(-4096, 4096)) for _ in range(4)] for _ in range(model.SHARE)]
+    blocks = [[random_pair(rng, 10) for _ in range(model.SHARE)] for _ in range(6)]
+    errors = [[random_pair(rng, 8) for _ in range(model.SHARE)] for _ in range(2)]
+    args = (preset, 2000, 5, 3, 1, 1, blocks, errors)
+    _, free = model.simulate(*args)
+    _, none_held = model.simulate(*args, holds=[(0, 0), (0, 0)])
+    assert none_held == free
+
+    # X held in block 0 only: the X row takes block 1 alone, the Y row both.
+    _, x_held = model.simulate(*args, holds=[(1, 0), (0, 0)])
+    _, first_free = model.simulate(preset, 2000, 5, 3, 1, 1, blocks, [None, errors[1]])
+    for j in range(model.SHARE):
+        assert x_held[j][:2] == first_free[j][:2], j
+        assert x_held[j][2:] == free[j][2:], j
+    assert x_held != free
+
+    _, y_held = model.simulate(*args, holds=[(0, 1), (0, 1)])
+    for j in range(model.SHARE):
+        assert y_held[j][:2] == free[j][:2], j
+        assert y_held[j][2:] == tuple(preset[j][2:]), j
+
+    _, both = model.simulate(*args, holds=[(1, 1), (1, 1)])
+    assert both == [tuple(taps) for taps in preset]
+
+
 # VECTOR FILES
 
 @test
