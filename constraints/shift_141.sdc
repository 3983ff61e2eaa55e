# Sign-off mode shift of the 141 MHz speed grade: shift.sdc, with its clocks
# at 40 ns as before, and every crossing and reset path bounded to 7.0 ns
set cac_grade_max_delay 7.0
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/shift.sdc
