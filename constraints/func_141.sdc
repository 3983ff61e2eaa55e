# Sign-off mode func of the 141 MHz speed grade: func.sdc with the pixel clock at
# 7.09 ns and every crossing and reset path bounded to 7.0 ns
set cac_grade_pix_period 7.09
set cac_grade_max_delay 7.0
set cac_sdc_dir [file dirname [info script]]
source $cac_sdc_dir/func.sdc
