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
# The plan puts the macro clock pins 40 to 60 ps ahead of the mean flop clock. The
# stages hold that at the fast corner, where the macros' input hold binds.
set macro_advance_min_ps 40
set macro_advance_max_ps 60
# reg_clk's mean insertion is matched to clk's within 30 ps; the stage aims at half that.
set register_match_ps 15
set root_delay_buffer BUFx2_ASAP7_75t_L

# Timing repair after the tree
set setup_margin 5
set hold_margin 10
