# Kunzum-EDEC func mode
set edec_mode func
source constraints/edec_common.sdc
