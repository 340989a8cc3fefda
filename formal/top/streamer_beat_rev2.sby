# ----------------------------------------------------------------------------
# streamer_beat_rev2.sby : gated fetch streamer unchanged by a beat bit mutant
# ----------------------------------------------------------------------------
[options]
mode prove
depth 20

[engines]
smtbmc z3

[script]
read_slang -DCLOCK_GATES dpd_pkg.sv asap7_cells.sv dpd_clock_gate.sv dpd_fetch_streamer.sv dpd_fetch_streamer_mutant.sv streamer_miter.sv --top streamer_miter
prep -top streamer_miter
# gated fetch clock as a load enable
formalff -declockgate

[files]
dpd_pkg.sv
asap7_cells.sv
dpd_clock_gate.sv
dpd_fetch_streamer.sv
dpd_fetch_streamer_mutant.sv
streamer_miter.sv
