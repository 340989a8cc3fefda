# ----------------------------------------------------------------------------
# dwell_wrap_rev2.sby : gated sequencer unchanged by wrap at an exhausted search
# ----------------------------------------------------------------------------
[options]
mode prove
depth 24

[engines]
smtbmc z3

[script]
read_slang -DCLOCK_GATES dpd_pkg.sv asap7_cells.sv dpd_clock_gate.sv schedule_ram_free.sv dpd_dwell_seq.sv dpd_dwell_seq_mutant.sv dwell_miter.sv --top dwell_miter
prep -top dwell_miter
# gated data clock as a load enable
formalff -declockgate

[files]
dpd_pkg.sv
asap7_cells.sv
dpd_clock_gate.sv
schedule_ram_free.sv
dpd_dwell_seq.sv
dpd_dwell_seq_mutant.sv
dwell_miter.sv
