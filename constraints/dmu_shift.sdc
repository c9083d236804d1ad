# dmu scan shift mode

set dmu_mode shift
set clk_period 40.0
source constraints/dmu_common.sdc
