# Kunzum-EDEC place and route constraints
# The flow times the functional mode with scan_en and test_mode free and with hold kept on the clock
# crossings, which the test modes clock in step, so that one set of repairs serves every mode.
set edec_mode func
set edec_flow 1
source constraints/edec_common.sdc
