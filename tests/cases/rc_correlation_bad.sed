# Metal4 capacitance about 1.5 times the slow value
/-layer Metal4 /s/-capacitance [^ ]*/-capacitance 0.000276/
# Metal3 resistance about ten times the slow value
/-layer Metal3 /s/-resistance [^ ]*/-resistance 0.0154/
