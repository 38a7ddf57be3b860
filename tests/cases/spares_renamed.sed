# Rename the spare cells, so that they count with the logic
s/spare_g\([0-9]*\)_/extra_g\1_/g
