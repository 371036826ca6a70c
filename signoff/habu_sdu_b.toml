# Stepping B: a metal-only change of the base layout.
