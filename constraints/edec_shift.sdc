# Kunzum-EDEC shift mode
set edec_mode shift
source constraints/edec_common.sdc
