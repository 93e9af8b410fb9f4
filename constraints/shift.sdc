# Scan shift mode

# Shift runs with the reset and macro bypass on.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so its paths to the scan flops and the clock gates' test enables are
# timed here against the shift clock. Between shifts the tester holds it low for capture.
# BIST is off while the chains shift.
set_case_analysis 0 [get_ports mbist_mode]

set shift_period 10000

# shift clock
# The tester drives one 100 MHz shift clock onto both clock pins. The two keep their functional names, so each tree and its ports read as in the other modes.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

source [file join [file dirname [info script]] common.sdc]

set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# every port at half the shift period
# In test mode both resets bypass their synchronizers and reach the logic directly, so the tester drives them in step with the shift clock like any other pin.
port_budget $core_side 5000 {hc_* hs_* sqa_* sqb_* cqa_* cqb_* path_* dm_* rst_n}
port_budget $register_side 5000 {axi_* reg_rst_n}
port_budget $core_side 5000 {scan_* test_mode mbist_*}
