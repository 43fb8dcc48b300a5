$a\
spare_west_99_inv_0	sg13g2_inv_1	west_99	5.4432	100.000	100.000	N	-
