# Kunzum-EDEC timing model constraints
# The block's Liberty views are written in functional mode without the outside driver.
set edec_mode func
set edec_model 1
source constraints/edec_common.sdc
