--- a/model/mld_model.py
+++ b/model/mld_model.py
@@ -299,13 +299,18 @@
     return [0 if c == mode - 1 else INF for c in range(3)]
 
 
+# Bit b_k of the 64QAM mapping of 3GPP TS 36.211, section 7.1.4, is the complement of label bit GPP_LABEL[k]:
+# labels 0 to 2 are the in-phase level's Gray bits, 3 to 5 the quadrature level's.
+GPP_LABEL = (2, 5, 1, 4, 0, 3)
+
+
 def combine(prior, likelihood_row, deltas_by_class, scale):
     weights = [add_metric(prior[c], likelihood_row[c]) for c in range(3)]
     llrs = []
-    for bit in range(6):
+    for label in GPP_LABEL:
         sums = []
         for value in range(2):
-            terms = [INF if weights[c] == INF else cap(weights[c] + deltas_by_class[c][2 * bit + value])
+            terms = [INF if weights[c] == INF else cap(weights[c] + deltas_by_class[c][2 * label + 1 - value])
                      for c in range(3)]
             sums.append(lse(lse(terms[0], terms[1]), terms[2]))
         raw = sums[1] - sums[0]
