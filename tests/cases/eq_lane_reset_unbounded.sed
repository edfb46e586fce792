# adc_rst_n without its bound, so the reset synchronizer's first stage is untimed
/^set_max_delay .* -from \[get_ports adc_rst_n\]/d
