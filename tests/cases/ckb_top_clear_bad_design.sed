# ==============================================================================
# ckb_top_clear_bad_design.sed   Release 1.1 design with the frozen aligner
# ==============================================================================
# Points the design description back at rtl/ckb_return_aligner.sv, so
# sign-off would judge the release 1.0 aligner.
s|"build/clear/rtl/ckb_return_aligner\.sv"|"rtl/ckb_return_aligner.sv"|
