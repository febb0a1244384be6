# ---------------------------------------------------------------------------
# lef_bad.sed  Pins moved and M7 left open
# ---------------------------------------------------------------------------
/^  PIN voxel_tvalid$/,/^  END voxel_tvalid$/s/LAYER M[46] ;/LAYER M3 ;/
/^  PIN acc_out_tdata\[0\]$/,/^  END acc_out_tdata\[0\]$/s/RECT  163\.644 [0-9.]* 163\.728 [0-9.]* ;/RECT  163.644 10 163.728 10.024 ;/
/^  OBS$/,/^  END$/s/LAYER M7 ;/LAYER V7 ;/
