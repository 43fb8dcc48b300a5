/^  PIN pix_r\[0\]$/,/^  END pix_r\[0\]$/ s/^      LAYER Metal3 ;$/      LAYER Metal4 ;/
