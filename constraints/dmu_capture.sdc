# dmu scan capture mode

set dmu_mode capture
set clk_period 40.0
source constraints/dmu_common.sdc
