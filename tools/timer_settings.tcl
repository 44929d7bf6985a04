# Timer settings of the own timing checks

# Time each input of a gate alone, as the cells' tables were measured. With
# scan_en held at 0 the joint model takes the registers that load one constant
# as one signal, and gives the full adders behind them negative delays.
set_joint_inputs 0
