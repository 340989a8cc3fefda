# ----------------------------------------------------------------------------
# streamer_beat.sby : fetch streamer ports unchanged by a mutated beat bit
# ----------------------------------------------------------------------------
[options]
mode prove
depth 20

[engines]
smtbmc z3

[script]
read_slang dpd_pkg.sv dpd_fetch_streamer.sv dpd_fetch_streamer_mutant.sv streamer_miter.sv --top streamer_miter
prep -top streamer_miter

[files]
dpd_pkg.sv
dpd_fetch_streamer.sv
dpd_fetch_streamer_mutant.sv
streamer_miter.sv
