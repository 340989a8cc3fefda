# ----------------------------------------------------------------------------
# tap_sum_largest.sby : lane results unchanged by the upper clamp test
# ----------------------------------------------------------------------------
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang dpd_pkg.sv dpd_tap_sum.sv dpd_tap_sum_mutant.sv tap_sum_miter.sv --top tap_sum_miter
prep -top tap_sum_miter

[files]
dpd_pkg.sv
dpd_tap_sum.sv
dpd_tap_sum_mutant.sv
tap_sum_miter.sv
