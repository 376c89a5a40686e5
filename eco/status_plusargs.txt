+test=workload
+test=miss +seed=1
+test=invalidate +seed=2
+test=resources +seed=3
+test=reset +seed=4
+test=ring +seed=5
+test=records +seed=6
+test=deadlock +seed=7
+test=random +seed=8
+test=status +seed=21
+test=status +seed=22
+test=reset +seed=12
