# The swapped buffer moves by one site
s/\(load_slew92451 BUFx2_ASAP7_75t_SL + PLACED ( \)80946/\181000/
