# Pin-move revision of slc: the top level's tighter port budgets.
# Included ahead of the base limits, so that these entries bind first.

kind = "block"
kit  = "ihp-sg13g2"

[[timing.port]]
name     = ["sw_*"]                # small-wheel frame, east-facing edge of the notch
modes    = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name      = ["cand_*"]             # candidate frame to the serializer across the die
modes     = ["func"]
output_ns = [0.0, 4.2]
