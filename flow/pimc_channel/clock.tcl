# pimc_channel clock tree

# Build clk_core, clk_half and clk_smp as one tree from the clk_core pin, in
# low-threshold buffers. The builder balances the branches behind the divider
# and data gates against the plain clk_core branch, so that branch takes a
# buffer delay equal to a gate and all three clocks reach one target.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Bound all skew, on purpose or not, to the 20 ps by which the subtrees may
# differ. The builder keeps its reserve for routing inside that bound, so it
# adds no useful skew, and no register moves past the insertion limits.
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew 20
