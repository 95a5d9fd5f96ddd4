# Puts the pin of s_axis_tvalid at y = 100.4 um on the west edge, where the DEF has none.
/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/^\( *\)RECT .*/\1RECT  0 100.4 0.084 100.424 ;/
