# Kunzum-EDEC capture mode
set edec_mode capture
source constraints/edec_common.sdc
