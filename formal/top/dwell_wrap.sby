# ----------------------------------------------------------------------------
# dwell_wrap.sby : sequencer ports unchanged by a wrap at an exhausted search
# ----------------------------------------------------------------------------
[options]
mode prove
depth 24

[engines]
smtbmc z3

[script]
read_slang dpd_pkg.sv schedule_ram_free.sv dpd_dwell_seq.sv dpd_dwell_seq_mutant.sv dwell_miter.sv --top dwell_miter
prep -top dwell_miter

[files]
dpd_pkg.sv
schedule_ram_free.sv
dpd_dwell_seq.sv
dpd_dwell_seq_mutant.sv
dwell_miter.sv
