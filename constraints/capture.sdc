###############################################################################
# capture.sdc  Stuck-at capture at 100 MHz
###############################################################################

set sdc_mode capture
source constraints/yaqui_bpe.sdc
