# Place and route options of the layout steps

# Pad only the ends that miss the hold margin. Without this the repair keeps
# extra slack at every end near the margin, and each step's repair adds its
# own delay cells to the same paths.
set hold_repair_options {-hold_missed_only}
