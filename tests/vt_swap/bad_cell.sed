# The swapped buffer takes a larger size, not its threshold twin
s/load_slew92451 BUFx2_ASAP7_75t_SL/load_slew92451 BUFx3_ASAP7_75t_SL/
