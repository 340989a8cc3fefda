# ----------------------------------------------------------------------------
# blend_select_rev2.sby : gated-weight blend gain unchanged by a select mutant
# ----------------------------------------------------------------------------
[tasks]
select_high
select_low

[options]
mode bmc
depth 3

[engines]
smtbmc z3

[script]
select_high: read_slang -DSELECT_B=1 dpd_pkg.sv asap7_cells.sv dpd_clock_gate.sv dpd_clock_gate_mutant.sv dpd_blend.sv dpd_blend_mutant.sv blend_miter_rev2.sv --top blend_miter_rev2
select_low:  read_slang -DSELECT_B=0 dpd_pkg.sv asap7_cells.sv dpd_clock_gate.sv dpd_clock_gate_mutant.sv dpd_blend.sv dpd_blend_mutant.sv blend_miter_rev2.sv --top blend_miter_rev2
prep -top blend_miter_rev2
# gated weight clock as a load enable
formalff -declockgate

[files]
dpd_pkg.sv
asap7_cells.sv
dpd_clock_gate.sv
dpd_clock_gate_mutant.sv
dpd_blend.sv
dpd_blend_mutant.sv
blend_miter_rev2.sv
