# Setup is repaired on placement wires ahead of legalization, so that the
# placed database already meets and the clock tree starts from it.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
