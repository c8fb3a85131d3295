# srs_valid drawn on M5 instead of M4 at the same place on the west edge
/^  PIN srs_valid$/,/^  END srs_valid$/s/LAYER M4 ;/LAYER M5 ;/
