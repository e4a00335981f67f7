set mode func
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# scan_en and scan_mode are left free here, so that the layout repairs hold on
# the shift paths too. The sign-off modes hold them by case analysis.
source $constraints/ports.sdc
source $constraints/crossings.sdc
