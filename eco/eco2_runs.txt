# Bench runs that ECO 2 adds
+test=ignored +seed=9
