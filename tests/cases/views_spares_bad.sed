s/^\(spare_west_00_nand2_0\t.*\t\)[^\t]*$/\1free/
s/^\(spare_west_00_nor2_0\t.*\t\)free$/\1coef_refused clear term/
$a\
spare_west_99_inv_0	sg13g2_inv_1	west_99	5.4432	100.000	100.000	N	-	free
