###############################################################################
# func.sdc  Functional mode, engine powered
###############################################################################

set sdc_mode func
source constraints/yaqui_bpe.sdc
