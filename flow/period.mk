# Kunzum-EDEC core clock period of the flow
# The flow builds one routed database for both speed grades, so it synthesizes, places, repairs and routes at
# the faster grade's period. Synthesis, the flow's constraints and every own check that times the flow's
# database take the period from here; each sign-off configuration sets its grade's period in its func mode.
# Grades: 741 ps (1.35 GHz, the specification's) and 667 ps (1.5 GHz).
export EDEC_CLK_PERIOD_PS := 667
