# take the second spare group of the west strip out, cells and pins
/^ *- spare_west_01_[a-z0-9]*_[0-9] sg13g2_/d
s/( spare_west_01_[a-z0-9]*_[0-9] [A-Z0-9_]* ) *//g
