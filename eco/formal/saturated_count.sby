# ----------------------------------------------------------------------------
# saturated_count.sby : proof of the TLM_SATURATED counter in dpd_regs
# ----------------------------------------------------------------------------
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang dpd_pkg.sv dpd_regs.sv saturated_check.sv --top dpd_regs
prep -top dpd_regs

[files]
dpd_pkg.sv
dpd_regs.sv
saturated_check.sv
