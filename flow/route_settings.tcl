# Settings of the stages from the clock tree on

# Cells kept out of every repair: the weakest drives, the scan flops and clock gates
# (placed by their own stages) and the flop that has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Clock trees
# LVT, like the flops. The root at the spine centre drives the top of the clk tree.
set root_buffer BUFx24_ASAP7_75t_L
set macro_root_buffer BUFx12_ASAP7_75t_L
set macro_gate_cell ICGx4_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The plan puts the macro clock pins 40 to 60 ps ahead of the mean flop clock, held at
# the fast corner, where the macros' input hold binds. reg_clk's mean insertion is
# matched to clk's within 30 ps. On routed parasitics the flop tree of clk came out 14
# to 25 ps later against the macros at FF, and 54 ps (SS) and 32 ps (FF) later against
# reg_clk, than the tree stage had measured on placement parasitics (cts-4 against
# route-1). With the tree aimed at 28 to 40 ps, cts-7 measured 29.3 to 39.4 ps and the
# routed layout of signoff-4 32.7 to 39.5 ps, so five macros ended under 40. Aimed at 42
# to 54 ps, cts-8 measured 43.6 to 53.2 and the routed layout (eco-6) 40.9 to 68.5, eight
# over 60, mostly in the north tier; grt-8's routes already read 43.1 to 65.9, within
# 8.5 ps of the extracted figures. The tree stage now aims at 44 to 54 ps. A second trim
# on the global route's parasitics (grt-9) stopped the stage's repair with EST-0104 and
# is not in the flow. reg_clk, put 40 ps behind clk at SS, ended 33.1 ps behind once
# extracted (limit 30), so it is put 20 ps behind.
set macro_advance_min_ps 44
set macro_advance_max_ps 54
set register_lag_ps 20
set register_match_ps 10
set root_delay_buffer BUFx2_ASAP7_75t_L

# Timing repair after the tree
# The setup margin allows for the part of the routed parasitics that the estimates miss.
# Hold at the dm_in flops read 15 ps worse at sign-off than at global route (signoff-2),
# and a second detailed route moved it by 18 ps (route-3). A hold margin of 20 ps for
# every path took 11,099 hold buffers at the tree stage against 1,693 at 10 ps, nearly
# all on scan paths, so only the dm_in ports get the extra margin, as an earlier minimum
# arrival in the flow's timing. The ECO repair on extracted parasitics, which times the
# functional mode alone, repairs every path to 20 ps ahead of the second route.
# signoff-4, whose layout had no repair after global route, still missed hold by 1.5 ps
# on six dm_in paths with the margin at 15 ps, and removal in shift mode by up to 26 ps
# at the register reset synchronizer, so the global-route stage now repairs removal too.
set setup_margin 15
set hold_margin 10
set dm_in_hold_margin 25
set eco_hold_margin 20
set reset_removal_margin 30
set wire_cap_scale 1.12

# Electrical repair
# Extracted slews of high-fanout and long nets read up to half again the global-route
# estimate (signoff-2: 486 ps against a 320 ps limit on nets the estimate passed), so
# the repair aims below the limits.
set slew_margin 30
set cap_margin 10
# Six of signoff-4's slew misses (up to 511 ps) were host status bits (hs_data) that
# one buffer at x = 240 um drove across the spine to its port buffer on the west edge.
# Wires over max_wire_length get repeaters.
set max_wire_length 120
