# ----------------------------------------------------------------------------
# power_enables.tcl : register enables of the RTL for clock gating
# ----------------------------------------------------------------------------

# The optimization folds each hold-or-load multiplexer into its register,
# so a register that the RTL loads under a condition ends as a $dffe or
# $sdffe cell whose EN is that condition. The frontend reads unpacked arrays
# of registers as memories, which are mapped back to registers first.

foreach name {POWER_TOP POWER_RTL POWER_MODELS POWER_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_enables: FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_RTL) $::env(POWER_MODELS)] {
  if {![file isfile $file]} {
    puts "power_enables: FAIL: $file is missing"
    exit 1
  }
}

# RAM and cell models as black boxes
set boxes {}
foreach file $::env(POWER_MODELS) {
  set stream [open $file]
  foreach {line module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $stream]] {
    lappend boxes --blackboxed-module $module
  }
  close $stream
}

yosys read_slang --top $::env(POWER_TOP) {*}$boxes {*}$::env(POWER_MODELS) {*}$::env(POWER_RTL)
yosys hierarchy -top $::env(POWER_TOP)
yosys proc
yosys flatten
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt
yosys opt_clean
yosys write_json $::env(POWER_JSON)
puts "power_enables: registers of $::env(POWER_TOP) written to $::env(POWER_JSON)"
