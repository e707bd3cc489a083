# ==============================================================================
# ckb_top_clear_bad_valid.sed   Release 1.1 netlist with sp_ret_valid held
# ==============================================================================
# Written by hand for the comparison with release 1.0: the sp_ret_valid
# flip-flop takes its own value as next state, a change outside the payload
# that the comparison must see.
/\\u_return_aligner\.sp_ret_valid\$_SDFFE_PP0P_ /,/;/s/\.D([^)]*)/.D(\\u_return_aligner.output_valid )/
