# Technology and libraries

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
