# dmu functional mode

set dmu_mode func
set clk_period 8.333
source constraints/dmu_common.sdc
