# the answer toggle passes four register-side stages instead of three, so COEF_BUSY clears one edge late
s/^    \.STAGES      (3),$/    .STAGES      (4),/
