# the answer toggle passes two register-side stages instead of three, so COEF_BUSY clears one edge early
s/^    \.STAGES      (3),$/    .STAGES      (2),/
