# take the second nand2 out of the first spare group of the solve channel
/^ *- spare_solve_00_nand2_1 sg13g2_/d
s/( spare_solve_00_nand2_1 [A-Z0-9_]* ) *//g
