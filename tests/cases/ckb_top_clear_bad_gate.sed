# ==============================================================================
# ckb_top_clear_bad_gate.sed   Release 1.1 netlist with one clear gate an OR2
# ==============================================================================
# Written by hand for the equivalence check against the release 1.1 RTL: the
# gate in front of sp_ret_data[0] becomes an OR2 of the same pins, so bit 0
# no longer reads zero outside a beat.
s/AND2x2_ASAP7_75t_L \\u_return_aligner\.data_clear_0 /OR2x2_ASAP7_75t_L \\u_return_aligner.data_clear_0 /
