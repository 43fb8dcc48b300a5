# Metal4 capacitance about 1.7 times the slow value
/-layer Metal4 /s/-capacitance [^ ]*/-capacitance 0.000276/
# Metal3 resistance about 35 times the slow value
/-layer Metal3 /s/-resistance [^ ]*/-resistance 0.0154/
