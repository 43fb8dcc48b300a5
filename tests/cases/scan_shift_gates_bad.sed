# scan enable no longer opens the clock gates
/sg13g2_slgcp_1 /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
