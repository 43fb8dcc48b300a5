/ -max .*\[get_ports {scan_in\[3\]}\]$/ s/^set_input_delay 1\.7850 /set_input_delay 2.1275 /
/ -max .*\[get_ports {pix_valid}\]$/ s/^set_input_delay 3\.4000 /set_input_delay 2.8500 /
