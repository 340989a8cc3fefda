# ----------------------------------------------------------------------------
# blend_select.sby : blend gain unchanged by a mutated operand select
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
select_high: read_slang -DSELECT_B=1 dpd_pkg.sv dpd_blend.sv dpd_blend_mutant.sv blend_miter.sv --top blend_miter
select_low:  read_slang -DSELECT_B=0 dpd_pkg.sv dpd_blend.sv dpd_blend_mutant.sv blend_miter.sv --top blend_miter
prep -top blend_miter

[files]
dpd_pkg.sv
dpd_blend.sv
dpd_blend_mutant.sv
blend_miter.sv
