set mode func
set timing_views 1
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# scan_en and scan_mode stay free, so that the views hold the shift paths too
source $constraints/ports.sdc
source $constraints/crossings.sdc
