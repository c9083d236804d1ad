# dmu memory BIST mode

set dmu_mode bist
set clk_period 8.333
source constraints/dmu_common.sdc
