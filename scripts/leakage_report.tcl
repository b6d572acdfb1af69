# Leakage of a layout at TT

# Read the cells of the typical corner and the layout
source $::env(PLATFORM_TCL)
read_lef [lindex $platform_tech_lef 0]
foreach lef [concat $platform_sc_lefs $platform_macro_lefs] {
    read_lef $lef
}
foreach lib [concat $platform_libs_tt $platform_macro_libs] {
    read_liberty $lib
}
read_def $::env(LEAKAGE_DEF)
read_sdc $::env(LEAKAGE_SDC)

# Report the leakage of the cells and of the macros
# Leakage does not depend on activity, so the default activity serves.
report_power -digits 6 > $::env(LEAKAGE_REPORT)
set handle [open $::env(LEAKAGE_REPORT)]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $text -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s} $text -> macros]} {
    error "leakage: no Total or Macro line in $::env(LEAKAGE_REPORT)"
}
puts [format "leakage: %s cells %.2f uW, macros %.2f uW at TT" $::env(LEAKAGE_DEF) \
    [expr {($total - $macros) * 1e6}] [expr {$macros * 1e6}]]
