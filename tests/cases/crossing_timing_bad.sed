# the answer toggle passes a fourth register-side stage, so every transfer takes a cycle more
s/^    \.STAGES      (3),$/    .STAGES      (4),/
