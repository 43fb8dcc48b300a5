# turn the upper coefficient macro to R90
/^ *- [^ ]*u_coef_hi[^ ]* RM_IHPSG13_/s/ \(N\|FS\) + HALO/ W + HALO/
