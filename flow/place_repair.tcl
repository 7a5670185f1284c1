# Setup repair after placement

# Repair to 10 ps over the clock, because the legalization that follows moves cells and took 16 ps
# from a path from a column into the compare stage
repair_timing -setup -setup_margin 10
