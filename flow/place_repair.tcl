# Setup repair after placement

repair_timing -setup -setup_margin 0
